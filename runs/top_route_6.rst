vpu_top: line output registers at their ports, head pointer copies in the lanes
===============================================================================

Continues top_route_5.rst (T4, committed flow of 19f259e). Each try below is
a full placement and route of the top from the floorplan and pins of T4,
against the quad's clock-tree views of quad_route_5.rst, on four threads.
Timing is func at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) with the
routed database's own extraction (flow/common/eco_extract.tcl, max RC at the
slow corner, min RC at the fast one) and the top's SDC; the reports were read
with OpenSTA in a session of their own.

T5: line output registers held beside their ports (cb6f444)
----------------------------------------------------------

T4's worst paths ended at ``u_line_out.lout_data``, and the registers stood in
the west logic channel, at x 829 um, while their ports are on the east edge
at x 3,086 um. Global placement had put them among the west lanes they read.
T5 holds the 66 lout registers FIRM in a block of six columns beside the
ports through global placement (flow/vpu_top/place.tcl), and lanes.tcl
releases them for legalisation. The same commit gives ``buffer_ports`` the
buf_4 of the quad's flow instead of the clkdlybuf4s15_1 it chose for each of
the 290 ports.

Global route ended with 389 units of overflow after its ten iterations (T4:
436), and detailed routing reached 0 violations in 11 passes.

::

  worst slack max -1.388   (T4: -1.493)
  tns max -32.837          (T4: -33.32)
  worst slack min 0.031    (T4: -0.023)
  failing setup endpoints: u_line_out.lout_data 51, u_lane2/in_row 2, g_chain_head 6
  max slew violations: 142 (T4: 156)

The registers are now where they should be, but the worst path moved rather
than shrank. It starts at ``u_line_out.head_buffer[1]`` in the south strip
(x 2,044 um), runs west through a crossing to lane 3's row-buffer
multiplexer in the north-west, and back east through a second crossing to
``lout_data[8]`` in the south-east corner: 7.7 mm of wire in one cycle, with
12.6 ns from clock to D against 15.07 ns required::

  u_line_out.head_buffer[1]$_DFFE_PN0P_/Q     4.772
  crossing_178_west13897/X (to the west)      7.082
  u_lane3/_0972_/Y (row buffer select)        8.596
  crossing_27_east13595/X (back east)        11.977
  _6953_/Y (lane multiplexer)                13.772
  u_line_out.lout_data[8]$_DFFE_PN0P_/D      16.457   slack -1.388

The select fans out to all four lanes, which stand beside the two SRAM
columns 2.4 mm apart, so no single place for the head pointer serves them
all. The slews over the limit were, by kind: 25 SRAM data inputs, 24
antenna diodes on long nets, 12 inputs of the read clock buffers
(``clkbuf_read_*``, up to 1.23 ns, behind a read gate that drives four
group buffers along a whole SRAM edge), 3 read gate outputs, and the rest on
repeaters and lane logic.

T6: head pointer copies in the lanes, read clock trunks, slew repair after global route
---------------------------------------------------------------------------------------

- RTL: each lane registers its own copy of the head pointer from the line
  output unit's next value (``head_buffer_next``), and selects its row buffer
  with it. The five registers load the same value at every edge and reset
  together, so the function is unchanged (runs/rtl_freeze.rst, section Head
  pointer copies). The select then starts beside each lane, and only the
  selected beat crosses the die.
- Clock tree (flow/vpu_top/cts.tcl): each read gate drives one clkbuf_16 at
  the centre of its four group buffers.
- After global routing (flow/vpu_top/routed.tcl): ``repair_design`` on
  global-route parasitics with the placement margins, legalisation, and the
  changed nets routed again with congestion allowed, before the antenna
  repair.

T6 result (3180234, four threads): the repair after global routing found 203
slew and 2 capacitance violations on global-route parasitics and fixed them
with 93 resized cells and 126 buffers; its incremental route passed with
congestion allowed (a first try that gave ``-allow_congestion`` only to
``global_route -end_incremental`` stopped on GRT-0232, so the start call
takes it too). Detailed routing stalled at 129 violations for four passes,
all at the lower-left corner of ``u_sram_1_0`` (x 2,377 to 2,400 um, y 771
to 799 um), where lane 1's input row registers, repair buffers and 19 antenna
diodes meet the SRAM's data pins, and then reached 0 after 11 passes.

::

  worst slack max -1.042   tns max -14.825   worst slack min -0.016
  failing setup endpoints: u_line_out.lout_data 22, u_lane3/line_read_address 7,
                           u_lane0/head_buffer 2, u_lane3/head_buffer 2, g_chain_head 6
  max slew violations: 38

The worst paths now start at the ``lout_ready`` port (input delay 40% of the
period, as the specification gives the line bus). The port sits on the east
edge at x 3,071 um, but the logic that combines it into ``load_beat`` and the
head pointer's next value had been placed with the rest of the unit's control
at x 1,990 um, so ``lout_ready`` ran 1.1 mm west and back to the lout
registers (-0.589 ns) and on to the lanes' head copies in the west
(-1.042 ns)::

  lout_ready (in)                 9.685
  _4864_/Y      x 1,991 y 195    11.326   (load_beat logic)
  _6110_/Y      x 1,955 y 282    12.275   (next head pointer)
  crossing_264_west14037/X       15.400
  place9644/X   x 950 y 1,161    16.170   -> u_lane0/head_buffer[1]  slack -1.042

The ``line_read_address`` paths of lane 3 (-0.091 ns) leave ``u_issue.mimd``
and run east to the east logic channel at mid height and back through the
south strip to the west, behind a repeater tree that serves the lanes on both
sides.

T7: only lout_go crosses to the lanes
-------------------------------------

RTL: the line output unit gives ``lout_go`` (``!lout_valid || lout_ready``,
the only late term) and ``head_advance`` (the head pointer after this cycle's
beat, from registers only); each lane's copy and the unit's own head register
load ``head_advance`` when ``lout_go`` is high. ``lout_go`` is made beside
the port from the port and the ``lout_valid`` register there, and only that
one net runs to the lanes in the cycle. The function is unchanged
(runs/rtl_freeze.rst).

T7 result (338a0b4, four threads, from synthesis): global route 352 units of
overflow after its ten iterations; the repair after it fixed 203 slew and 4
load violations (113 cells resized, 108 buffers); the antenna repair then
took 778 nets to 77 with 410 jumpers and 1,950 diodes. Detailed routing
reached 0 violations in 28 passes and 24 minutes (a spot of 13 stayed for ten
passes).

::

  worst slack max -0.385   tns max -0.638   worst slack min +0.075
  failing setup endpoints: u_lane3/head_buffer 1, u_lane0/head_buffer 1,
                           u_line_out.lout_data 1 (-0.098 ns)
  max slew violations: 13

(The scan lockup latches ``g_chain_head`` that the endpoint count lists show
zero slack: they are latches fed by ``scan_in`` in func, and zero is the time
they borrow, not a miss.)

The worst path now runs from ``u_line_out.beat_index[1]`` through the logic
that forms ``head_advance`` (4.5 ns of it, in the south strip near x
1,950 um), and then along ``head_advance``'s repeater tree, which climbs the
east logic channel to y 1,100 um and comes back down to the south strip
before it crosses west to lane 3 (-0.385 ns). The lout path from lane 3 is at
-0.098 ns. The placed top T7 is the committed flow's.

The top's ECO and finish
------------------------

An ECO on a copy of T7 with its repair (``ECO_REPAIR=1``) routed its 55
changed cells to 0 violations, but its antenna round then left two clock
trunk nets open (DRT-0206: ``clknet_root15938`` and ``net15941``, both with
the trunk's non-default rule), first with the diodes' nets left on their old
guides, then with new guides for them, and again with the diodes on clock
nets taken out. So the top's ECO repairs and routes only
(``ECO_ANTENNA_ROUNDS=0``), and the top's antennas are those that the repair
after global routing leaves. The earlier stop of this ECO on a pin without
access point (DRT-1231) did not occur on T7; the ECO now finds pin access
again before each detailed route, so which of the two changes removed it is
not known.

The ECO on T7 itself (flow of 54642e6, eight threads, the quad's final views):
its own extraction read -0.385 ns setup and 66 slew violations before it; it
repaired 94 slews (with the 20% margin; 45 cells resized, 13 buffers) and
took setup to 0.000 ns in its view (2 cells sized up, the last endpoint a scan
lockup latch that borrows), changed 60 cells, rerouted 719 nets to 0
violations, and ``make vpu_top-finish-only`` merged the quad's GDS. The
picture ``doc/images/vpu_top_routed.png`` is the flow's final report image
of that database (``make vpu_top-routed-image``).

Sign-off of T7 through the ECO, and the open clock trunk
--------------------------------------------------------

``make signoff-top SIGNOFF_ARGS=--record`` on that database (13 threads; the
run was stopped after 27 checks, before drc and faults, when the opens below
were clear, so it wrote no record):

- pass: lock, size, design, structure, bench 16/16, **equiv and rtl** (the
  two 'tool:' rows of the first pass are gone: the quad chains are joined in
  the RTL and stitching adds only the top's flops), crossings, gatesim 24/24,
  corners, placement, coverage, grid, constrained, exceptions, sdc, power,
  macros, mutants, ir.
- slack: setup -0.277 ns in func at ss_100C_1v60 (``u_line_out.beat_index[1]``
  to ``u_lane3/head_buffer[1]``, 2 of 7,516 endpoints); hold -0.131 ns at
  ss_100C_1v60, -0.124 ns at tt, -0.094 ns at ff (``scan_in[2]`` to the lockup
  latch ``g_chain_head[2]``, 6 to 56 endpoints).
- electrical: 99 slew misses at ss_100C_1v60 (worst ``place12500/A``,
  1.874 ns, into ``u_lane0/out_row[1][51]``), 15 at tt, 4 at ff; 4 load misses.
- antenna: 57 nets over the ratio.
- clocks: port-register skew passes; clock-pin slew at tt 254 ps on
  ``u_line_out.lout_data[5]`` (94 of 2,530 pins over 150 ps).
- routing, lvs and parasitics: three clock trunk nets open
  (``clknet_root15938``, ``net15940``, ``net15941``, all with the trunk's
  non-default rule), with Min_Area markers on them; LVS 10 of 11 (3 opens).

The three nets are those that the router left open after the ECO's antenna
round on the copy. The ECO now takes the non-default rules off before its
detailed route (``ECO_CLEAR_NDR``, 2b4667c), as the quad's flow does. T7
through that ECO: the same repair (60 cells changed, 719 nets rerouted), 0
violations after the detailed route; its sign-off is in the README (Status).

Flat timing on the sign-off outputs of the rebuilt quad and of T7 through
the first ECO (``make flat-timing``): every context meets setup at
ss_100C_1v60 and hold at ff_n40C_1v95 (inside each quad +0.068 / +0.094 ns,
ring hops at least +4.629 / +0.697 ns, quad to top +1.647 / +0.579 ns, top to
quad +0.511 / +0.402 ns), insertion at most 5.107 ns, ring-register skew
0.145 ns at the slow and 0.045 ns at the fast corner; the script fails on the
three trunk nets, whose parasitics cover part of the net only.

Sign-off without the trunk rule in the ECO, and flat timing
-----------------------------------------------------------

T7 through the ECO of 2b4667c (``ECO_CLEAR_NDR=1``; same repair, 0
violations) and ``make signoff-top SIGNOFF_ARGS=--record`` (14 threads): the
three trunk nets are closed (routing and parasitics fail only on the pending
rows that the run had read for them, since removed). Setup -0.121 ns
(``u_line_out.beat_index[1]`` to ``u_lane3/head_buffer[1]``, 1 of 7,516
endpoints); hold -0.030 ns at ss_100C_1v60, -0.070 ns at tt, -0.063 ns at ff
(``scan_in[2]`` into the lockup latch ``g_chain_head[2]``); 99 slew and 4
load misses at the slow corner; 57 antenna nets; clock-pin slew at tt 254 ps
on ``u_line_out.lout_data[5]`` (94 of 2,530 pins). Port-register skew, equiv,
rtl, gatesim 24/24, bench 16/16, crossings, power, ir and the rest pass.

``make flat-timing`` on the sign-off outputs of the rebuilt quad (f118b3c)
and this top: **PASS** at both corners.

::

  inside each quad        setup +0.068 ns   hold +0.094 ns
  ring hops (8)           setup >= +4.629   hold >= +0.697
  quad to top             setup +1.604      hold +0.594
  top to quad             setup +0.627      hold +0.443
  clock insertion at most 5.565 ns (limit 6.0)
  ring register skew 0.144 ns slow, 0.045 ns fast (limit 0.6)
  quad_id* pins carry no timed path
