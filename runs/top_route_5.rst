vpu_top: rebuilt with the claim change, the clock regions and the channel repeaters
=================================================================================

The top was rebuilt from synthesis on the RTL with the issue-stage claim
registers and the quad chains in the RTL (runs/rtl_freeze.rst), against the
views that ``make quad-abstract QUAD_ABSTRACT_SOURCE=4_cts`` wrote from the
rebuilt quad's clock-tree database (run Q5 in quad_route_5.rst). The quad's
pins are placed at its floorplan and do not move after the clock tree, so the
routed quad's LEF has the same pins. The flow ran on six threads
(``make vpu_top-grt``, ``make vpu_top-route``), and three global placements
were needed before global routing was clean enough to route.

Global route, three placements
------------------------------

``make vpu_top-congestion`` sorts the router's congestion report by region.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Overflow (units)
     - Over the quads
     - Cause read from the report
   * - T1
     - broadcast register fenced in the south strip after global placement
     - 6,330
     - 5,538 on 4,262 tiles
     - nets from the south strip to one channel only got no crossing
       repeater, and their buffers were legalised into the plain cross with
       wires straight over a quad
   * - T2
     - one repeater at the crossing height for every net between a strip and
       one logic channel (flow/vpu_top/crossing.tcl)
     - 1,418
     - 982
     - the broadcast register's input cone had stayed at mid height in the
       logic channels, where global placement had put it beside the register,
       so its D nets ran from there over the quads
   * - T3
     - broadcast register held FIRM beside the operation link through global
       placement (flow/vpu_top/place.tcl), repeaters for nets from a channel
       into a strip as well
     - 297
     - none
     - SRAM gaps (46 tiles) and the row strip above each column (34), where
       the read registers and the macro-input diodes sit at the SRAM pins

T1 also stopped in the antenna repair after global routing, because the
legaliser could not place a broadcast register in its 150 x 27 um fence once
the diodes had come in (DPL-0017). The fence is now 240 x 54 um.

Detailed routing was started on T3 with its 297 units of overflow, which lie
at pin rows of the SRAMs that the router had absorbed before (666 units in
top_route_4.rst). It needed 24 minutes on six threads: 11,687 violations
after the first pass, 0 after the ninth (top_route_4.rst: 10,707, 0 after 33
passes in 1 h 28 min).

Clock tree and timing before routing
------------------------------------

The tree is built as regions (south strip, west and east channels, north
strip, the four quad clock pins), each region a tree of its own from a tap on
a buffered trunk with its own non-default rule, and the regions balanced to
the latest mean arrival with delay cells (flow/vpu_top/tree.tcl and cts.tcl).

::

  Clock region south: mean arrival 3.906 ns against 4.050, 4 delay cells
  Clock region west: mean arrival 4.050 ns against 4.050, 0 delay cells
  Clock region east: mean arrival 3.905 ns against 4.050, 2 delay cells
  Clock region north: mean arrival 3.961 ns against 4.050, 2 delay cells

``make vpu_top-clock`` on T3's clock-tree database (placement parasitics):

::

  top registers (2451)         3.509 to 5.196     1.338 to 1.870
  SRAM clock pins (16)         3.806 to 4.544     1.355 to 1.698
  u_quad0/clk                  2.408              0.909
  Insertion to the last register, slow: 5.196 ns (quad registers 4.638, top registers 5.196)
  Skew between neighbouring quads' clock pins: 0.003 ns

.. list-table::
   :header-rows: 1

   * - Stage (T3)
     - Setup WNS
     - Hold WNS
     - Note
   * - clock tree, after the flow's repair
     - -0.01 ns
     - +0.05 ns
     - flow mode (``scan_en`` free), placement parasitics
   * - global route
     - -0.15 ns, TNS -0.19 ns
     - 
     - flow mode, global-route parasitics
   * - routed, extracted, before the ECO
     - -0.921 ns (8 endpoints)
     - -0.005 ns (2 endpoints)
     - func mode, the ECO's own extraction; 630 slew and 4 load misses

The old top's worst path (-2.912 ns into ``u_issue.quad_op_data``) is gone:
in flow mode, with ``scan_en`` free, the routed top first read -1.696 ns on
1,433 endpoints, all on ``SCE`` pins fed from the ``scan_en`` port. Func holds
``scan_en`` low and shift runs at 50 ns, so those paths are not real, and the
ECO is run in func mode (``VPU_MODE=func``).

Antennas
--------

The antenna repair after global routing (flow/vpu_top/routed.tcl: jumpers
first, then diodes, three rounds) put 548 + 13 + 37 + 7 jumpers and
3,031 + 734 + 347 diodes in T3 and left 17 nets over the limit in its own
estimate. After detailed routing the flow's check found 89 nets (110 pins).
