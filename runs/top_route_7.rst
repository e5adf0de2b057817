vpu_top: second ECO rounds on the routed top
============================================

Continues top_route_6.rst. The top there (T7 through its ECO without the
trunk's non-default rule, flow of 2b4667c) read **SIGNOFF FAIL** with: setup
-0.121 ns (``u_line_out.beat_index[1]`` into ``u_lane3/head_buffer[1]``),
hold -0.030 / -0.070 / -0.063 ns at ss / tt / ff from ``scan_in[2]`` into the
head lockup latch of chain 2 (func and shift), 99 slew and 4 load misses at
the slow corner, 57 antenna nets, and 94 clock pins over the 150 ps clock-slew
limit at the typical corner. All rounds below start from that database
(``5_2_route.odb`` of the ECO, kept as ``5_2_route_eco1.odb``) and use the
quad of quad_route_7.rst.

Reading the misses
------------------

- The ECO reads the routed parasitics before the SDC now (as sign-off does;
  quad_route_7.rst). Its view of the database then matched sign-off's:
  setup -0.122 ns against -0.121 ns, hold -0.041 / -0.063 ns (slow / fast)
  against -0.030 / -0.063 ns, 99 slew and 4 load misses in both. The slew and
  load misses are on nets that the first round's repair had made (its buffers
  ``wire16153`` to ``wire16158`` on the long ``u_lane0`` row nets, up to
  101.9 fF against 81.5 fF): the first round had no routed parasitics of what
  it made.
- Setup: the head pointer's next value leaves ``u_line_out`` in the south
  strip and crosses the die through about twenty repeaters to lane 3; three
  of them were buf_2, each about 0.3 ns.
- Hold: the lockup latches take ``scan_in`` at their D pins; the input
  budget counts from the mean register arrival, and the latches sit on a
  later leaf of the south tree. The repair did not take them (its hold
  report never listed a latch). In func, ``scan_en`` is held low, so nothing
  that ``scan_in`` carries is captured there.
- Clock slew: the tree builder clusters leaves by the buffer's load limit
  (``Sinks will be clustered based on buffer max cap``) and several leaves
  carry clusters far apart: ``clknet_leaf_51_clk_south`` drives the
  ``u_op_input.stall_cycles`` registers at x = 1,780 um and
  ``u_line_out.lout_data[3]`` and ``[5]`` at x = 3,030 um (254 ps at tt), and
  the two branch nets of the quads' tree run 700 um to a pair of quad clock
  pins 24 um apart (322 ps at tt). Giving the tree builder a cluster size of
  16 and a diameter of 120 um (a clock-tree run on the placed T7, 4 threads)
  left leaves of 800 um to 1.1 mm, since it joins clusters on one leaf
  buffer; that change was not kept.

Changes
-------

- flow/vpu_top/eco_edit.tcl (``ECO_EDIT_TCL`` of the first round):

  - every clock net driven by a clock buffer whose register, latch, gate or
    quad clock pin is over 0.20 ns at the slow corner (about 1.5 times its
    typical slew, so about 0.13 ns at tt) has its sinks grouped by k-means,
    one group per 300 um of spread, and a clock buffer at the centre of each
    group (clkbuf_16 for a quad pin or over eight sinks, else clkbuf_8);
  - two clkdlybuf4s15_1 in front of the D pin of each head lockup latch on
    clk (about 0.1 ns each at the fast corner by the kit's Liberty), for
    shift, whose setup there is 3.8 ns.

- constraints/vpu_top.sdc: in func, ``scan_in`` is false-pathed (its reason
  is in the file: with ``scan_en`` low nothing from it is captured; the bench
  drives it with a pseudo-random pattern in every func run and compares every
  output with the model). It stays timed in shift.
- ``make vpu_top-eco`` runs two rounds as the quad does: the first with the
  edit and every repair move, the second from the first round's database
  with its own extraction, the router's incremental mode started, sizing
  and pin swaps only, and a hold margin of 0.05 ns. (With a margin of
  0.1 ns a second round put 77 hold buffers in, and the router then stopped
  on ``u_cfg_port.ring_circuit[11]`` RESET_B without access point,
  DRT-1231.)
- flow/common/eco.tcl: where the router stops on a pin without access point,
  the new or resized cells beside that pin's cell move four sites away, are
  legalised again with every other cell held, and the route runs again,
  three times at most. Padding the new cells instead crashed the legaliser
  (signal 11 in its padding check), by instance and by cell kind alike.
  Antenna diodes on clock nets stay where the non-default rules were taken
  off before the route.

Rounds on the database of top_route_6.rst
-----------------------------------------

Each is ``make vpu_top-eco-round`` with the settings named, six threads.

E3, the edit and repair from ``5_2_route_eco1``, sizing and pin swaps: 21 clock
nets split with 59 clock buffers, 12 lockup delay cells; 47 slew violations
found at the 20% margin and 12 cells resized; setup from -0.122 to +0.051 ns
in its view; 66 hold buffers; detailed route to 4 violations in 60 passes,
all four met1 shorts of ``clknet_leaf_13_clk_east`` with ``u_sram_2_1``.

E4, the cleanup round from E3's database with its own extraction and one
antenna round: the view of E3's database read setup -0.132 ns (the split
clock nets routed), hold 0.000 ns at the fast corner, 72 slew and no load
misses; 39 slew violations repaired (2 buffers, 1 resize), setup to
+0.136 ns in its view (1 resize, 2 pin swaps), 12 hold buffers. Its detailed
route ended at the same four shorts after 64 passes, and it was stopped in
its antenna round's route.

The shorts' net: ``clkbuf_leaf_13_clk_east`` sits just below ``u_sram_2_1``,
and one of its groups (registers of ``u_lane2`` beside the SRAM's north-west
corner) got a buffer 362 um up the SRAM's west side. The guides of a net that
gains pins follow a spanning tree with an L per edge, and that edge's L
turned at the far end and ran down the SRAM's middle; the router followed it
on met1. Two changes followed: the edit keeps a group across a macro from its
driver on the net (five groups on this database), and each L turns on the
side that crosses no macro (flow/common/eco.tcl).

E5 took the group's buffer back (flow/vpu_top/eco_unsplit.tcl) with the
guides of before: the net's new L ran over the SRAM again and the route
stood at four violations after 55 passes; it was stopped.

E6 took the group back with the macro-aware guides: its detailed route went
to 0 violations in 5 passes (the view of E3's database as in E4; the same
repair). Its one antenna round (59 nets, diodes on clock nets kept, since
the rules were taken off) began its route at 54,245 violations and was
stopped after two passes, so the top's ECO keeps no antenna round, and the
ECO now writes its routed database before any antenna round
(``5_2_route_routed.odb``).

E7 is E6 without the antenna round: detailed route to 0 violations; the
antenna check counts 59 nets.

Sign-off of E7
--------------

``make vpu_top-finish-only`` on E7 with the quad of quad_route_7.rst, then
``make signoff-top SIGNOFF_ARGS=--record`` (six threads, about 45 minutes).
The run read **SIGNOFF FAIL**, 25 checks passed; failed: crossings, slack,
clocks; open: antenna, electrical, goals.

- slack: setup -0.031 ns (``u_line_out.beat_index[1]`` into
  ``u_lane3/head_buffer[1]``, 1 of 7,508 endpoints; -0.121 ns before);
  hold +0.053 ns at ff_n40C_1v95 in func and shift (the lockup paths pass in
  shift, and func no longer times ``scan_in``). It failed only on the hold
  row of the pending list, which nothing failed under.
- clocks: clock-pin slew 139 ps at tt on the worst of 2,530 pins (254 ps
  before); port-register skew 0.463 ns against 0.5 at the slow corner (0.393
  before: the split leaves moved some port registers). It failed only on the
  pending clock-slew row.
- crossings: ``scan_in`` is asynchronous to sign-off in func once it is
  false-pathed there, and needed a ``[[crossing]]`` entry. The entry (scheme
  ``other``, func only, with its reason) is in signoff/vpu_top.toml; ``signoff
  run --only crossings`` with it passes.
- electrical: 77 slew pins at ss_100C_1v60 (worst ``place12143/A``, 1.571 ns;
  99 before), 5 at tt, 1 load pin (``wire16299/X``, 85.9 fF; 4 before).
- antenna: 59 nets (57 before).
- DRC (no marker), LVS (404,307 instances, 21,844 nets, 314 ports), levels
  (the quad passes), IR (VDD 0.376%, VSS 0.337%), power 162.9 mW, equiv, rtl,
  gatesim, faults, mutants, coverage: pass. Goals: die area (pending).

The two stale rows were removed and the entry added; the second whole sign-off
of E7 with them (``make signoff-top SIGNOFF_ARGS=--record``, twelve threads,
42 minutes) reads **SIGNOFF OPEN**: 27 checks passed (crossings, clocks,
levels, drc, lvs, faults 11/11 among them); open: slack (setup -0.031 ns),
electrical (77 slew, 1 load pin), antenna (59 nets), goals (die area), each
held by its pending row with the figures above.

Own scan checks on E7 (tests/scan after the release run's findings, see
release_1_0.rst): ``make scan-pins`` PASS, all 16 quad ``scan_in`` pins with
their synthesised source; ``make scan-top`` PASS, 8 chains, 200 bits through
each.
