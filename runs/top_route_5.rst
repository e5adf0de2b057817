vpu_top: rebuilt with the claim change, the clock regions and the channel repeaters
===================================================================================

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

ECO on T3
---------

The ECO on the routed database (``make vpu_top-eco TOP_ECO_REPAIR=1``) was
first started in the flow's SDC mode and stopped, because there it worked on
the ``scan_en`` paths above. In func mode (``VPU_MODE=func``) it read, with
its own extraction:

::

  slow: worst setup slack -0.921 ns, worst hold slack 0.024 ns
  fast: worst setup slack 0.119 ns, worst hold slack -0.005 ns
  slew violations 630
  capacitance violations 4

It resized 359 cells and put 306 buffers on 449 nets for the slews, which
took 2,812 nets off their wires, and its detailed route stopped at 70% of the
first pass with 13,266 violations on a pin without access point
(``u_line_out.beats_left[3]`` RESET_B, DRT-1231), the same error as in
top_route_4.rst. The routed database of T3 is unchanged.

The 634 slew misses of T3 at the slow corner, read with ``report_check_types``
on the ECO's extraction, fall into three groups: 191 diode pins and 44
broadcast-register D pins on nets from gates left 200 um from the registers
(the fence had moved the registers to the centre of the issue stage after
global placement, up to 2.0 ns), about 180 inputs and outputs of crossing
repeaters at the ends of 1.1 mm wires under the quads (1.2 to 1.3 ns), and 20
read-gate clock buffers.

T4: fence in place, long wires cut
----------------------------------

T4 starts again at global placement with two changes: the broadcast fence is
drawn around the registers where place.tcl held them (flow/vpu_top/lanes.tcl),
and every wire over 700 um gets a repeater after the flow's resize
(flow/vpu_top/resize.tcl). Global routing left 436 units (SRAM gaps 78,
logic channels 91, strip above the columns 34), detailed routing reached 0
violations in 9 passes and 20 minutes. The antenna repair after global
routing needed 2,375 diodes instead of 4,112.

.. list-table:: Routed, func, extracted (flow/common/eco_extract.tcl and the same
   report as the ECO's)
   :header-rows: 1

   * - 
     - T3
     - T4
   * - Setup, ss_100C_1v60
     - -0.921 ns
     - -1.493 ns, TNS -33.32 ns
   * - Hold, ff_n40C_1v95
     - -0.005 ns
     - -0.023 ns
   * - Slew misses, slow corner
     - 630
     - 156
   * - Load misses, slow corner
     - 4
     - 0
   * - Nets over the antenna ratio (flow's check)
     - 89
     - 59

T4's worst setup paths end at ``u_line_out.lout_data``: the output line unit
reads a row from the west lanes' row buffers and drives the east edge in one
cycle, about 2.5 mm, and the repeaters every 700 um added to it::

  u_line_out.lout_data[7]$_DFFE_PN0P_/D    14.89   16.39   -1.49 (VIOLATED)
  u_line_out.lout_data[34]$_DFFE_PN0P_/D   14.92   16.05   -1.13 (VIOLATED)
  u_line_out.lout_data[22]$_DFFE_PN0P_/D   15.25   16.28   -1.03 (VIOLATED)

The committed flow is T4's. Its picture is ``doc/images/vpu_top_rebuilt_placed.png``
and its congestion ``doc/images/vpu_top_rebuilt_congestion.png``.

What is open
------------

Neither T3 nor T4 has a finish step or a sign-off run: the finish merges the
quad's GDS, and the rebuilt quad did not route (quad_route_5.rst). The
``lout_data`` path needs a register on its way across the die, or its
repeaters sized for delay rather than slew. The ECO's pin-access stop is not
understood. The flow still lets ``buffer_ports`` put a clkdlybuf4s15_1 delay
cell on each of the top's 290 ports (the quad's flow chooses buf_4), which was
seen in this run and not yet changed.
