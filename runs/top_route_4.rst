vpu_top: routed database, antenna ECO, finish
============================================

The top of top_route_3.rst had been placed against the views of an earlier
quad (quad_route_2.rst): its pins stood up to 90 um away from those of the
routed quad of quad_route_3.rst. This run rebuilds the top from synthesis
against the routed quad's LEF (``make vpu_top-cts``, 17.6 minutes on 8
threads), then routes with the changes below (commits 803c289 and c0f3363,
six threads for routing).

Antennas
--------

The first detailed route (top_route_3.rst) had left 1,353 nets over the
antenna limit, against 1,196 inputs of the quads and SRAMs, whose views
carry only the 0.06 um2 gate area that the flow adds to each input. Each
macro input now gets one sky130_fd_sc_hd__diode_2 before global routing
(flow/vpu_top/diodes.tcl, 1,176 connected inputs; legalisation moved them
5 um on average, at most 106 um).

Two routes were started from the same clock-tree database:

- **A** with the stock repair after global routing on. With the macro diodes
  it still found 1,135 nets over the limit, put 595 jumpers on 555 of them
  and 1,854 diodes on the rest; legalisation of the diodes moved 16,701
  cells, and the incremental global route that followed had not ended after
  35 minutes. It was stopped.
- **B** with both stock repairs off. Global route: 666 units of overflow
  after ten iterations (met1 96, met2 351, met3 128, met4 91), 4.89 m of
  wire, 7.7 minutes for the router. Detailed route: 10,707 violations after
  the first pass, 0 after 33 passes, 5,297 s (1 h 28 min) on six
  threads, against 2 h 30 min for top_route_3.rst. Its antenna check:
  1,046 nets (1,093 pins) over the limit.

B is the top of this pass, and the committed configuration (both stock
repairs off, ``TOP_MACRO_DIODES``) is B's.

ECO on the routed database
--------------------------

flow/common/eco.tcl, with the routed wires' own extraction (OpenRCX, both
corners, under a minute):

.. list-table::
   :header-rows: 1

   * - View
     - setup, slow
     - hold, slow
     - hold, fast
     - slew
     - load
   * - routed, before the ECO (flow SDC mode)
     - -2.901
     - -0.421
     - -0.095
     - 1,379
     - 10

**Full repair.** repair_design (20% margins) inserted 756 buffers and
resized 791 cells on 1,180 nets; repair_timing then took setup to -0.828 ns
(17 endpoints, into ``u_issue.quad_op_data``) and hold to +0.051 ns.
5,337 nets lost their wires. The first detailed route stopped on guides
that led to pins the nets no longer had (DRT-0218, 48 nets split by
buffers); with new guides along a spanning tree of each changed net's pins
the router started, but its first pass stood at 125,000 to 127,000
violations at 40% (with the tree's legs on every layer, and again on the
layers of their own direction only), against 10,707 for the whole first
route. The guides take no account of congestion, which the global router's
do, so the full repair needs the incremental global route of the stock
flow; it was stopped, and the top's ECO repairs antennas only
(``TOP_ECO_REPAIR = 0``).

**Antenna ECO.** With ``ECO_REPAIR = 0`` the ECO goes straight to its
antenna round: every placed cell locked, repair_antennas put 2,411 diodes on
the 1,046 nets, and the detailed router then stopped during pin access on a
pin without access point (DRT-1231, ``u_issue.quad_op_data[22]`` RESET_B,
presumably beside a new diode). A second try with the diodes padded by a site
crashed the legaliser inside repair_antennas (segmentation fault in
``dpl::PlacementDRC::checkPadding``). The top of this pass therefore has no
antenna repair beyond the 1,176 macro-input diodes; the committed finish
takes the routed database without the ECO.

Finish
------

``make vpu_top-finish-only`` (the flow's fill, final report and GDS steps on
the routed database; 4 minutes): the final report's power check finds all
shapes of VDD and VSS connected; its own timing view reads -1.84 ns setup
(TNS -30.01 ns, flow SDC mode). The GDS merges the quad of quad_route_4.rst
(ECO e2). doc/images/vpu_top_routed.png is the final report's routing
picture (reduced to 1,000 pixels and 64 colours with ImageMagick).

Sign-off
--------

``make signoff-top SIGNOFF_ARGS=--record`` on the finished top (started at
dddaacc, signoff 1.6d, nine threads, 50.5 minutes, drc alone 44 minutes):
**SIGNOFF FAIL**, 23 checks passed. It wrote the top's row of
runs/signoff.csv.

- Passed: lvs (11 of 11; the quads and SRAMs as black boxes), drc (the
  same black boxes, each passed at its own level), routing, grid, ir (0.386%
  on VDD and 0.433% on VSS, 7.8 mV, fed at the 44 met5 points of
  ``power.sources``), gatesim (24 of 24), power (166.6 mW, 139.7 mW of it in
  the SRAMs and quads), crossings, macros, placement, parasitics, corners,
  sdc, constrained, exceptions, bench, coverage (100% of lines, 99.8% of
  branches), mutants (93.3%, control 100%), size, design, lock, goals.
- antenna: 1,046 nets, worst ratio 3,089.75 against 400 (``_00007_`` on
  met2).
- electrical: 1,384 pins over slew at ss_100C_1v60 (122 at tt, 26 at ff),
  worst two clock-leaf buffer inputs at 2.402 ns; 10 pins over load, and
  ``u_sram_2_0`` ``dout1[25]`` at 28.97 fF against 27.56 at tt (DR-12).
- slack: setup -2.912 ns in func at ss_100C_1v60 (202 of 7,354 endpoints,
  97.61 ns in all), from ``u_line_out.beat_index[1]`` through the crossing
  repeaters of the central cross into ``u_issue.quad_op_data[38]``; hold
  -0.150 ns at tt, -0.080 ns at ff, -0.049 ns at ss, on 1 to 3 endpoints
  (``u_line_in.row_address[0]`` into ``next_line_row[0]``'s SCD).
- clocks: port skew 1.222 ns (3 of 219 port registers, ``u_issue.stat_halted``),
  clock slew 1,207 ps at tt (60 of 2,447 pins) on the same branch; latency
  4.00 ns, skew 1.75 ns.
- equiv, rtl: 14 of 1,204 macro inputs differ, all quad ``scan_in`` pins,
  which scan stitching rewires after synthesis. ``[[inserted]]`` ports takes
  only the top's ports (a trial with ``u_quad*/scan_in*`` was refused: it
  "matches no port of the final netlist"), so these stand as 'tool:' rows.
- structure: ``cfg_wdata[31:16]`` unread (every register of the map is at
  most 16 bits). Listed under ``[[allow]]`` after the run started;
  ``signoff run --only levels,structure`` at 50e0dfd passes structure.
- levels: the run read the quad's report from a folder left by its first
  ECO run, which had failed only its record comparison; the same partial run
  reads the quad's recorded run, OPEN ("listed at the block's level").

Figures: 9,339 cells in synthesis, 18,140 placed cells, 61.4% utilisation by
sign-off's count, 4.30 m of wire, 16,690 timed endpoints, 14 exceptions.

``make check-ir`` then added both levels' drops: VDD 0.013% + 0.386% =
0.399%, VSS 0.009% + 0.433% = 0.441%, against 3%: pass.

``make scan-top`` on the routed top and quad (6_final) shifts 200 bits
through all eight chains (1,734 to 1,750 flops, chain 7 of 71 flops on
``host_clk``, four lockups).

Flat timing on the routed levels
--------------------------------

``make flat-timing`` on the sign-off outputs of both levels (sign-off's
netlists and extracted SPEF, each quad read by instance; 4.5 minutes). The
script had required both SPEF files to use the same hierarchy divider; the
sign-off writes the quad's with ``|``, so quad names are now translated into
the top's divider when the boundary nets are joined (73d2188).

.. list-table::
   :header-rows: 1

   * - Context
     - Setup, ss_100C_1v60 (ns)
     - Hold, ff_n40C_1v95 (ns)
   * - inside each quad (u_quad0 to u_quad3)
     - +0.092
     - +0.067
   * - ring hops between neighbouring quads
     - +4.514 or more
     - +0.661 or more
   * - quad to top
     - **-1.403** (``u_quad3/u_core/buffer_q[1][7]`` to ``scan_out[1]``)
     - +0.052
   * - top to quad
     - +0.419
     - **-1.043** (``scan_in[1]`` to a quad SCD pin)

1,084 nets were joined across the quad boundaries; 12 boundary pins (unread
``ctl_circuit`` bits) keep the top's SPEF alone. Clock insertion at most
5.500 ns (limit 6.0) at the slow corner and ring-register skew at most
0.129 ns (limit 0.6). Inside the quads the flat run finds +0.092 ns where the
quad's own sign-off finds -0.277 ns: in the top's netlist the ``quad_id``
pins are driven by tie cells (sky130_fd_sc_hd__conb_1), and the strap paths
are not among the worst paths of the flat run. The two scan misses
stand in ``signoff/pending`` (flat_timing_setup, flat_timing_hold).

Next steps found on the way
---------------------------

- Antennas: a probe on B's global-route database (load, then
  ``repair_antennas -jumper_only -ratio_margin 10 -allow_congestion``, two
  threads) put 687 jumpers on 634 nets in 69 seconds and left 599 of the
  1,135 nets over the limit, with no cell added or moved. Jumpers at global
  route, then diodes for the rest with every other cell locked and an
  incremental global route of only those nets, is the next trial; the probe
  wrote no database.
- The worst slews, the port skew and the clock slew are on clock-tree
  nets (leaf buffers ``clkbuf_leaf_167`` and ``clkbuf_leaf_171`` of
  ``clk_regs``); the global router dropped the non-default rule of the
  tree's root nets (GRT-0273 on ``clknet_root23624`` and
  ``clknet_0_clk_regs``). Why those leaves see 2.4 ns is not read yet. The
  worst setup path crosses the central cross through its repeaters. Both
  are for the next top run, with the ECO on an incremental global route.

Sign-off with the pending rows
------------------------------

``make signoff-top`` on the same database with the rows of
``signoff/pending`` (commit 29351b2, eight threads, 40 minutes): **SIGNOFF
OPEN**, 25 checks passed (structure and record among them; faults 11 of
11), open: antenna, electrical, slack, clocks, equiv, rtl (each under its
row) and levels (the quad reads OPEN at its own level). The record check
found every figure within its tolerance of the row that the first run wrote.
