vpu_quad: rebuild for the plain cross, and detailed routing
===========================================================

The top's cross went back to 20.24 um (top_route_2.rst), which moves the line
between a quad's two SRAMs 72 um down its west edge. flow/vpu_quad/pins.tcl
now places the memory pins for a row gap of 21.95 um, and the quad was
rebuilt from synthesis with the frozen RTL (``make quad-final``, 8 threads,
commit bec6821 for the flow files). Nothing else in the quad's flow changed
since quad_route_1.rst.

Through global route
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Floorplan
     - 190,897 um\ :sup:`2` of cells at 42%, block 480.6 x 957.3 um
   * - Clock tree
     - setup +0.09 ns, hold +0.05 ns (flow's report, placement parasitics)
   * - Global route
     - no overflow (met1 to met4 at 63%, 77%, 33% and 60%); 34,304 cells,
       237,129 um\ :sup:`2` (52%)
   * - Repair at global route
     - setup +0.012 ns, hold +0.057 ns (flow's margins of 0.05 ns)
   * - Antennas after global route
     - 403 violations; 130 jumpers and 859 diodes in two rounds of
       flow/vpu_quad/antennas.tcl left none

Global routing took six minutes this time, against 16.6 in quad_route_1.rst,
because repair started from +0.09 ns rather than from a weak driver 2.6 ns
short.

Detailed routing
----------------

The router's violation count after each pass on 8 threads (log
5_2_route.log):

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 14
   * - Violations
     - 29,903
     - 22,902
     - 21,585
     - 8,258
     - 2,835
     - 1,271
     - 430
     - 324
     - 279
     - 211
     - 146
     - 101
     - 62

The first passes took 12 to 17 minutes each. From pass 9 on, the passes ran
mostly on one or two threads (30 minutes of CPU in 17.7 minutes), because the
remaining violations sat in a few dense spots. After pass 9 they were met1
shorts (127) and met1 spacing (106), with 39 on met2, 5 on met3 and 4 on
met4, and 2 cut-spacing violations.
