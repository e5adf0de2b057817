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
     - Violations
   * - 0, 1, 2
     - 29,903, 22,902, 21,585
   * - 3, 4, 5
     - 8,258, 2,835, 1,271
   * - 6, 7, 8
     - 862, 430, 324
   * - 9, 10, 11
     - 279, 211, 146
   * - 12, 13
     - 101, 62
   * - 14 to 16
     - 65, 62, 62

The first passes took 12 to 17 minutes each. From pass 9 on, the passes ran
mostly on one or two threads (30 minutes of CPU in 17.7 minutes), because the
remaining violations sat in a few dense spots. After pass 9 they were met1
shorts (127) and met1 spacing (106), with 39 on met2, 5 on met3 and 4 on
met4, and 2 cut-spacing violations.

The count then stayed at 62 (report 5_route_drc.rpt-15): 40 shorts and 22
spacing violations. About 45 of them lie in one spot of PE 0's register file
(x 284 to 319 um, y 878 to 899 um), between data nets of its read
multiplexers. Nine are gated entry clocks of the register files, or branches
of their trees, shorted to the met1 rails, and six more are data nets shorted
to the rails. The tree had given 142 clock nets a non-default rule of double
width and spacing.

The count fell to 30 and then 28 by pass 20 (report 5_route_drc.rpt-20): 19
in the spot in PE 0's register file and the same 9 entry clocks on the rails.
The spot (x 295 to 330 um, y 870 to 905 um in the global-route database)
holds 156 cells covering 84% of its area, mostly ``nand3_1`` and ``nand2_1``
of the read multiplexers, with six ``clkbuf_16`` of the clock tree legalised
into it.

A second detailed route was started from the same global route with those
rules taken off (build/vpu_quad_b, now flow/vpu_quad/detail_route.tcl as
``PRE_DETAIL_ROUTE_TCL``). The spot in PE 0's register file is a placement
matter that neither route addresses. It needs the tree's buffers kept out of
the register files' read multiplexers or a lower local density there.

Lower placement density
-----------------------

A third build (build/vpu_quad_c, ``PLACE_DENSITY`` 0.55 in place of 0.62)
was taken through global route only, and judged there against the first.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.62
     - 0.55
   * - Cells in the spot of PE 0's register file, share of its area
     - 155, 84%
     - 122, 75%
   * - Windows of 35 x 35 um over 80% (of 392)
     - 21
     - 17
   * - Setup and hold after the tree (flow's report)
     - +0.09, +0.05 ns
     - +0.09, +0.05 ns
   * - Global-route demand, met1 to met4
     - 62%, 78%, 33%, 60%
     - 62%, 78%, 29%, 55%
   * - Setup and hold after repair at global route
     - +0.012, +0.057 ns
     - +0.071, +0.050 ns
   * - Cells after repair at global route, before antenna diodes
     - 33,918
     - 34,024

The flow now uses 0.55. The densest windows still reach 100% in both builds,
so the stall may not be gone, and this build has not been routed in detail.

Not done or not checked
-----------------------

- Neither detailed route had ended when this record was written, so the quad
  has no routed database, GDS, extracted timing or sign-off run yet.
- The global-route views (``make quad-abstract QUAD_ABSTRACT_SOURCE=5_1_grt``)
  feed the top until then.
