vpu_top: full scan through the quads
====================================

The top's 2,443 flops are swapped for their scan twins after macro placement,
before the grid (flow/vpu_top/scan_swap.tcl), and the chains are stitched by
location right after global placement, once the lane fences are set
(flow/vpu_top/scan.tcl). Synthesis gives ``dfrtp``, ``edfxtp``, ``dfxtp`` and
``dfstp``, and ``scan_replace`` turns them into ``sdfrbp``, ``sedfxbp``,
``sdfxtp`` and ``sdfstp``. The swap script stops if a flop is left without a
scan twin or if a clock gate has its ``SCE`` off ``scan_en``. All eight read
clock gates (``sdlclkp``) have it on ``scan_en``. In these runs the swap was
the ``POST_MACRO_PLACE_TCL`` hook, and ``POST_GLOBAL_PLACE_TCL`` sourced
flow/vpu_top/lanes.tcl and then the stitch, both set on the make command line.

The eight top chains are made of the quads' 16 chains (578 or 579 flops each,
from the quad's clock-tree database) and the top's own flops. The quads' chain
ports face the logic channels, so chains 0 to 2 take the eight quad chains of
the two west quads and chains 4 to 6 those of the east quads. The top's ``clk``
flops are ordered along a ring around the quad group, in bands of one degree,
and cut into a west and an east arc of a quarter each, for the chains with two
quad chains, and the south arc for chain 3. The ``host_clk`` flops have
chain 7 to themselves, so no chain changes clock.

Chains
------

From the final check on the clock-tree database (order from ``scan_in``):

.. list-table::
   :header-rows: 1

   * - Chain
     - Segments
     - Flops
     - Lockups
     - Clock
   * - 0
     - u_quad0 chains 0, 1, 2
     - 1,734
     - 0
     - clk
   * - 1
     - u_quad0 chain 3, lockup, u_quad3 chains 0, 1
     - 1,735
     - 1
     - clk
   * - 2
     - 593 top flops (west arc), lockup, u_quad3 chains 2, 3
     - 1,750
     - 1
     - clk
   * - 3
     - 1,186 top flops (south arc)
     - 1,186
     - 0
     - clk
   * - 4
     - 593 top flops (east arc), lockup, u_quad2 chains 2, 3
     - 1,750
     - 1
     - clk
   * - 5
     - u_quad1 chain 3, lockup, u_quad2 chains 0, 1
     - 1,735
     - 1
     - clk
   * - 6
     - u_quad1 chains 0, 1, 2
     - 1,734
     - 0
     - clk
   * - 7
     - 71 top flops
     - 71
     - 0
     - host_clk

A shift of the whole scan takes 1,750 cycles. Spread evenly over seven
``clk`` chains it would take about 1,660, but a quad chain cannot be split.

A ``sky130_fd_sc_hd__dlxtn_1`` lockup goes wherever a chain passes between the
top and a quad or between two quads, beside the quad's pin. It is clocked by
``clk`` and open while the clock is low, so the bit launched at a rising edge
is held for half a cycle. The quads' flops sit behind the quad's own tree and
can be clocked later than the top flop that feeds them, and the half cycle
covers that. Two chains of one quad follow each other without a lockup, since
both sit on the quad's own tree. A chain that starts or ends at a port needs
none either.

Each synchronizer's first stage (the five ``stage1`` flops of ``vpu_sync`` and
``vpu_reset_sync``) is followed on its chain by the flop it feeds, so its Q
still reaches only the second stage. ``u_host_reset.stage2`` ends chain 7,
which is allowed. Each ``scan_out`` gets a ``buf_4`` by its pin, and the tie
cells that held the ports low are removed. The quad ``scan_in`` pins lose the
top ``scan_in`` nets that the RTL gave them, and the placement buffers on those
nets go with them.

In the first run the ring order jumped across a quad for each of seven
``u_issue.quad_op_data`` registers that the placer had left between the quads,
eight links of 0.6 to 1.7 mm. Those registers are now all taken in the band due
south, from the central channel. After global placement of the final run the
2,447 links into ``SCD`` pins and lockups add up to 67.2 mm, 27.5 um on
average, and 55 are longer than 100 um. Seven are over 1 mm: the first links
of chains 2, 3 and 4 from their ``scan_in`` buffers (1.3 to 1.9 mm), the lockups
between two quads on chains 1 and 5 (1.3 mm), and two steps between the west
lane strip and the ``lin`` registers in the south-west corner (1.05 and
1.08 mm).

Check
-----

``make scan-top`` writes the quad netlist and its chain order from the quad
database, traces the eight chains back from ``scan_out`` in the top database
and writes the top netlist. The trace fails on any of the following:

- a scan flop or a quad chain that is on no chain, or on two,
- a change between the top and a quad, or between quads, without a lockup,
  or a lockup clocked unlike the element before it,
- a chain that mixes clocks, or a flop clocked by a falling edge,
- a flop, a clock gate or a quad ``scan_en`` pin that is not on ``scan_en``,
- a chain that ends on a synchronizer's first stage, or a first stage that is
  not followed by its second or drives anything else.

Icarus then shifts 200 random bits through every chain of the top netlist,
with the quad netlist in all four instances and the kit's SRAM model. Both
clocks run at 50 ns, ``scan_mode`` and ``scan_en`` are high and both reset
pins are held high. Each bit must reach ``scan_out`` after exactly the traced
length. Cells get a 1 ns clock-to-output and no gate delay, as in the quad's
check.

``make scan-top-fails`` runs two bad inputs. The first swaps the scan inputs of
flops 100 and 400 of chain 3. The second moves every load of ``core_rst_n`` to
``u_core_reset.stage2``, so that the core reset no longer passes around its
synchronizer in test mode (DR-10).

.. list-table::
   :header-rows: 1

   * - Run (clock-tree database of the final run)
     - Result
     - Time
   * - ``scan-top``
     - all eight chains pass, ``scan: PASS, 8 chains``
     - 2 min 25 s
   * - ``scan-top-fails``, swapped pair
     - chain 3 fails with 97 of 200 bits wrong, the other seven pass
     - 3 min 50 s for both
   * - ``scan-top-fails``, no reset bypass
     - chains 0 to 6 fail with 200 of 200 bits wrong, chain 7 passes
     -

The same three results came from the run at a placement density of 0.55 below.
In the good run ``u_core_reset.stage2`` sits at position 735 of chain 3, so
every pattern bit, about a hundred of them 0, passes through it without a reset.
Without the bypass the reset follows that stage, and the chains read X from the
start, because the stage powers up unknown in simulation. A known start would
fail at the first 0, but that case was not run.

Effect on the flow
------------------

The final run has the committed top flow (3,088 x 2,363 um, placement density
0.35) with the two scan hooks, four threads and the same quad views. It is
compared with the same flow without them, at the clock-tree stage. A first
pair of runs at a density of 0.55 is in the last two columns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without scan
     - With scan
     - 0.55, without
     - 0.55, with
   * - Standard cells (taps aside)
     - 16,996
     - 16,826
     - 16,926
     - 17,002
   * - Cell area (um\ :sup:`2`)
     - 204,557
     - 232,723
     - 205,348
     - 235,133
   * - Flop area (um\ :sup:`2`)
     - 68,033
     - 91,420
     - 68,024
     - 91,403
   * - Buffers from repair_design
     - 798
     - 745
     - 761
     - 936
   * - Setup endpoints failing before the tree's repair
     - 52
     - 589
     - 175
     - 234
   * - Setup at the end of the step (ns)
     - -0.35
     - 0.07
     - -0.45
     - -1.92
   * - Hold buffers
     - 45
     - 133
     - 64
     - 181
   * - Hold at the end of the step (ns)
     - 0.05
     - 0.05
     - 0.05
     - 0.05

Scan adds 14% of cell area, five sixths of it in the flops (``sdfrbp_1`` is
35.0 um\ :sup:`2` against 25.0 for ``dfrtp_1``), and about a hundred hold
buffers for the short shift paths between neighbouring flops. Most of the
extra failing endpoints are ``SCE`` pins behind the ``scan_en`` tree, which
the flow times at 12.345 ns (see below). In the placed database of the final
run, with ideal clocks, 363 of its 418 failing endpoints are ``SCE`` pins,
against 36 failing endpoints without scan.

Setup moves by more than the scan flops explain, in both directions. The
worst path of the 0.55 run with scan is ``u_line_out.beat_index[1]`` to
``u_line_out.lout_data[2]``, whose select crosses the die four times through
crossing repeaters. In the run without scan the same endpoint had +0.019 ns,
while ``u_op_input.skid_op[17]`` was worst at -0.453 ns, so most of the
difference is placement. The scan flop's own share is its setup, 0.657 ns for
``sdfrbp_2`` against 0.29 ns for ``dfrtp_1`` at the slow corner::

  -0.657   15.338   library setup time
  -1.922   slack (VIOLATED)

Constraints
-----------

The SDC gives every ``scan_in`` and ``scan_out`` a ``clk`` budget. Chain 7 is
clocked by ``host_clk``, and against the func period of 12.345 ns the flow met
two paths it cannot repair. OpenSTA keeps the ``SCD`` setup check with
``scan_en`` held low, so func showed them too (first run, earlier
floorplan)::

  depth   1  slack  -9.413  scan_in[7] -> u_cfg_port.held_wdata[15]$_DFFE_PP_/SCD
  depth   3  slack  -3.927  u_host_reset.stage2$_DFF_PN0_/Q -> scan_out[7]

The runs here read a copy of constraints/vpu_top.sdc in which ``scan_in[7]``
and ``scan_out[7]`` take 40% of the ``host_clk`` period from
``at_mean_arrival host_clk``, and the other chains keep ``clk``. With it, the
final run's clock-tree database gives (``report_timing.tcl``, placement
parasitics, both corners in one session):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - 0.072 (``beat_index[0]`` to ``lout_data[32]``)
     - 0.040 (``u_cfg_port.clk_rdata[14]``)
   * - shift
     - 21.298 (``u_quad0/scan_out[3]`` to ``scan_lockup_1_0``)
     - 0.040 (``u_op_input.input_op[7]``)

In shift the lockups are the tightest setup paths, at half a period. The flow
also times ``scan_en`` to every ``SCE`` pin at 12.345 ns, and in the run at the
earlier floorplan that was the worst path when the clock-tree repair began
(-2.37 ns on ``u_lane2.out_row[1][33]/SCE``). The repair closed it. Sign-off
holds ``scan_en`` by case analysis in both modes, so that repair only costs
area.

Not done
--------

- Nothing was routed, and sign-off was not run on the scan netlist. The
  lockups are latches and need an ``[[allow]]`` entry.
- constraints/vpu_top.sdc still gives chain 7 a ``clk`` budget. Until it
  changes, the flow and func timing show the two paths above.
- The simulation has no skew. Hold in shift rests on the flow's repair and on
  STA with placement parasitics, both corners in one session.
- No ATPG and no capture: the check shifts only.
- The top chains are 1,750 long where about 1,660 would be even, and chain 7
  holds 71 flops.
- The checks were run on the databases of these runs
  (``SCAN_TOP_DB``, ``SCAN_TOP_QUAD_DB``) and not on build/vpu_top, whose
  runs do not have the scan hooks yet.

Quad chains in the RTL
----------------------

Sign-off's equiv and rtl checks of the routed top found 14 of 1,204 macro
inputs that differ from the synthesised netlist and the RTL, all of them quad
``scan_in`` pins. The RTL tied each of them to a top ``scan_in`` port and the
stitcher rewired them after global placement, and ``[[inserted]]`` can only
declare the top's own ports. So we moved the quad part of every chain into
the RTL. ``vpu_top`` now runs each ``clk`` chain from its ``scan_in`` port
through the same quad chains as before, with a ``vpu_scan_lockup`` latch
between ``u_quad0`` and ``u_quad3`` (chain 1) and between ``u_quad1`` and
``u_quad2`` (chain 5), and the end of that segment drives ``scan_out``.
Chains 3 and 7 have an empty segment (``scan_out`` is ``scan_in`` in the RTL).
Yosys maps the two latches to ``dlxtn_1`` through the platform's latch map.

The stitcher now walks each chain back from ``scan_out`` to the end of its
RTL segment and splices the top flops in between that end and the port: a
lockup and the west arc after ``u_quad3`` chain 3 on chain 2, a lockup and the
east arc after ``u_quad2`` chain 3 on chain 4, the south arc on chain 3 and
the ``host_clk`` flops on chain 7. Since the arcs now follow the north quads
instead of leading into them, each arc starts at the north and runs down its
side. Chains 0, 1, 5 and 6 are left as synthesis made them. No quad pin
changes its net, and the port buffers that only fed the old path to
``scan_out`` are removed (none is left without a load in the placed
database).

The chains of the placed top (order from ``scan_in``, ``make scan-top``):

.. list-table::
   :header-rows: 1

   * - Chain
     - Segments
     - Flops
     - Lockups
   * - 0
     - u_quad0 chains 0, 1, 2
     - 1,734
     - 0
   * - 1
     - u_quad0 chain 3, lockup, u_quad3 chains 0, 1
     - 1,735
     - 1
   * - 2
     - u_quad3 chains 2, 3, lockup, 593 top flops
     - 1,750
     - 1
   * - 3
     - 1,186 top flops
     - 1,186
     - 0
   * - 4
     - u_quad2 chains 2, 3, lockup, 593 top flops
     - 1,750
     - 1
   * - 5
     - u_quad1 chain 3, lockup, u_quad2 chains 0, 1
     - 1,735
     - 1
   * - 6
     - u_quad1 chains 0, 1, 2
     - 1,734
     - 0
   * - 7
     - 71 top flops (``host_clk``)
     - 71
     - 0

The lengths are those of the earlier run. The placer put both RTL lockups
within 17 um of the ``scan_in[0]`` pin of the quad they feed, and
``repair_design`` sized all four lockups up to ``dlxtn_4``.

``make scan-pins`` lists the source of each of the 16 quad ``scan_in`` pins,
through buffers and lockups, in ``1_synth.v`` and in the placed database,
and fails on any difference. On the previous routed top (its ``1_synth.v``
and ``6_final.odb``, RTL before this change) it prints the same 14 pins as
sign-off, for example::

  quad_pins: u_quad0/scan_in[1] differs: port scan_in[1] before, u_quad0/scan_out[0] in .../6_final.odb
  quad_pins: u_quad3/scan_in[2] differs: port scan_in[6] before, dlxtn(D=u_lane3.out_row\[2\]\[41\]$_DFFE_PP_/Q, GATE_N=port clk) in .../6_final.odb
  quad_pins: FAIL, 14 of 16 quad scan_in pins differ

The runs below use the flow of commit 19bb660, the routed quad's current
views (LEF, Liberty, GDS and final database) and three threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``signoff run signoff/vpu_top.toml --only lock,design,bench -j 3``
     - lock, design and bench pass (16 of 16 bench items)
     - 28 s
   * - ``signoff run signoff/vpu_top.toml --only coverage,mutants -j 3``
     - coverage passes; mutants catch 29 of 30 and 20 of 20 in control, none
       drawn in the scan wiring
     - 8 min 50 s
   * - ``make vpu_top-place TOP_CORES=3 NUM_CORES=3``, from synthesis
     - placed; the stitcher prints its eight chains and 2 lockups added
     - 13 min (global placement 9 min 48 s)
   * - ``make scan-top`` on ``3_place.odb``
     - structure clean, ``scan: PASS, 8 chains``
     - 2 min 33 s
   * - ``make scan-pins``
     - ``quad_pins: PASS, all 16 quad scan_in pins have the same source``
     - 2 s
   * - ``make scan-pins-fails``
     - ``u_quad1/scan_in[1]`` and ``[2]`` crossed in a copy of the database:
       fails on those two pins alone
     - 3 s
   * - ``make scan-pins`` with ``SCAN_PINS_SYNTH`` and ``SCAN_PINS_DB`` on
       the previous routed top
     - fails on 14 pins (above)
     - 5 s

Not checked: the top was not taken past placement, so sign-off's equiv and
rtl checks have not seen this RTL, and their two pending rows stay until a
whole run on a routed top of it. The placed top was not timed. The first links
of chains 2 and 4 now run in the RTL from their ports in the south strip to
the north quads, 2.3 and 2.8 mm in Manhattan distance between pins, and are
left to ``repair_design``.
