Runs
====

Each run that decided something has a record beside this file. Timing is at
ss_100C_1v60 with 5% derates and 0.37 ns setup uncertainty, hold at
ff_n40C_1v95, from ``make quad-timing`` (placement parasitics). Before the
clock tree the clocks are ideal, so hold there is only a guide. Global-route
timing is the flow's own at the end of its repair, with global-route
parasitics and the flow's 0.05 ns margins. DRC is the detailed router's own
count of violations. The quad's routed rows and the top's detailed-route
row of top_route_4.rst give sign-off's figures (setup WNS and TNS in func,
hold at the fast corner; the quad's drc check found no marker). The ECO row gives the repair's own slack in the flow's view, and the
top's global-route row the flow's report in its own SDC mode (scan enable
free).

.. list-table::
   :header-rows: 1

   * - Level, run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - vpu_quad, stock synthesis script
     - floorplan
     - -7.862
     - -243.3
     -
     -
     -
     - 157,871
     - quad_synthesis_script.rst
   * - vpu_quad, ``-noabc`` script
     - floorplan
     - -1.281
     - -34.0
     -
     -
     -
     - 186,261
     - quad_synthesis_script.rst
   * - vpu_quad, first budgets
     - placement
     - -2.823
     - -95.092
     - -0.126
     -
     -
     - 216,038
     - quad_place_1.rst
   * - vpu_quad, ``quad_id`` budget, all flops stitched
     - placement
     - -0.861
     - -12.596
     - -0.185
     -
     -
     - 215,573
     - quad_place_1.rst
   * - vpu_quad, supplies connected, setup repair at placement
     - placement
     - -0.141
     - -0.733
     - -0.188
     -
     -
     - 215,672
     - quad_place_2.rst
   * - vpu_quad, same database
     - clock tree
     - -0.102
     - -0.260
     - 0.052
     -
     -
     - 226,126
     - quad_place_2.rst
   * - vpu_quad, ``buf_4`` port buffers
     - placement
     - -0.019
     - -0.020
     - -0.204
     -
     -
     - 214,454
     - quad_place_3.rst
   * - vpu_quad, same database
     - clock tree
     - -0.005
     - -0.005
     - 0.030
     -
     -
     - 226,332
     - quad_place_3.rst
   * - vpu_quad, current RTL, core at 50%
     - clock tree
     - -0.15
     - -0.27
     - 0.05
     -
     -
     - 227,583
     - quad_route_1.rst
   * - vpu_quad, same database
     - global route (stopped)
     -
     -
     -
     - not removed
     -
     - 227,583
     - quad_route_1.rst
   * - vpu_quad, core at 42%
     - clock tree
     - 0.05
     -
     - 0.05
     -
     -
     - 234,067
     - quad_route_1.rst
   * - vpu_quad, same database, layer adjustments 0.4, 0.1, 0.15, 0.0
     - global route
     - -0.052
     - -0.1
     - 0.054
     - 0
     -
     - 235,851
     - quad_route_1.rst
   * - vpu_top, stand-in quads, routability-driven placer
     - global placement (stopped)
     -
     -
     -
     -
     -
     -
     - top_place_1.rst
   * - vpu_top, stand-in quads
     - placement
     - 1.238
     - 0.0
     - 0.057
     -
     -
     - 143,912
     - top_place_1.rst
   * - vpu_top, same database
     - clock tree
     - 0.45
     - 0.0
     - 0.05
     -
     -
     - 162,038
     - top_place_1.rst
   * - vpu_top, same database
     - global route (stopped)
     -
     -
     -
     - 14,982
     -
     - 162,038
     - top_place_1.rst
   * - vpu_top, quad abstract from its clock tree
     - placement
     - 1.499
     - 0.0
     - -0.682
     -
     -
     -
     - top_place_1.rst
   * - vpu_top, lane fences, quad views from the quad's clock tree
     - placement
     - 1.560
     - 0.0
     - -0.702
     -
     -
     -
     - top_place_2.rst
   * - vpu_top, same database, SRAM and gate clock pins on the register tree
     - clock tree
     - 1.097
     - 0.0
     - 0.054
     -
     -
     -
     - top_place_2.rst
   * - vpu_top, same database
     - global route (stopped)
     -
     -
     -
     - 42,150
     -
     -
     - top_place_2.rst
   * - vpu_top, quad rows 97 um apart, lower layer adjustments
     - clock tree, global route (stopped)
     - 1.499
     - 0.0
     - -0.010
     - 33,569
     -
     -
     - top_place_2.rst
   * - vpu_top, crossing repeaters on the far side only
     - placement
     - 1.564
     - 0.0
     - -0.737
     -
     -
     - 177,207
     - top_place_2.rst
   * - vpu_top, same database
     - clock tree, global route (stopped)
     - 1.054
     - 0.0
     - -0.011
     - 35,740
     -
     - 186,037
     - top_place_2.rst
   * - vpu_top, crossing repeaters in pairs
     - placement
     - 1.523
     - 0.0
     - -0.737
     -
     -
     - 177,131
     - top_place_2.rst
   * - vpu_top, same database
     - clock tree, global route (stopped)
     - 1.040
     - 0.0
     - -0.010
     - 26,882
     -
     - 185,961
     - top_place_2.rst
   * - vpu_quad, ring outputs from registers (commit 6ae758c)
     - placement
     - +0.025
     - 0.000
     - -0.218
     -
     -
     - 216,454
     - quad_ring_outputs.rst
   * - vpu_quad, same database
     - clock tree
     - -0.154
     - -0.266
     - +0.010
     -
     -
     -
     - quad_ring_outputs.rst
   * - vpu_top, quad memory pins at their SRAMs, 200 um channels
     - clock tree, global route (stopped)
     - 0.306
     - 0.0
     - 0.059
     - 21,574
     -
     - 221,090
     - top_route_1.rst
   * - vpu_top, 300 um logic channels
     - clock tree, global route (stopped)
     - 0.203
     - 0.0
     - 0.042
     - 12,085
     -
     - 233,199
     - top_route_1.rst
   * - vpu_top, 200 um channels, cells moved off the quads
     - clock tree, global route (stopped at 5)
     - 0.293
     - 0.0
     - 0.059
     - >= 30,797 (5 iterations)
     -
     - 225,240
     - top_route_1.rst
   * - vpu_top, 300 um channels, cells moved off the quads
     - clock tree, global route (stopped)
     - 0.086
     - 0.0
     - 0.081
     - 10,451
     -
     - 237,283
     - top_route_1.rst
   * - vpu_top, rows 166 um apart, nearer crossing
     - clock tree, global route (stopped)
     - 0.221
     - 0.0
     - -0.033
     - 5,668
     -
     - 240,896
     - top_route_1.rst
   * - vpu_quad, rebuilt for the plain cross
     - global route
     - 0.012
     -
     - 0.057
     - 0
     -
     - 237,129
     - quad_route_2.rst
   * - vpu_quad, same database
     - detailed route (pass 20, not finished)
     -
     -
     -
     -
     - 28
     -
     - quad_route_2.rst
   * - vpu_top, plain cross, south strip 300 um
     - clock tree, global route (stopped)
     -
     -
     -
     - 4,135
     -
     -
     - top_route_2.rst
   * - vpu_top, cells moved out of the cross
     - clock tree, global route (stopped)
     -
     -
     -
     - 2,089
     -
     -
     - top_route_2.rst
   * - vpu_top, 360 um channels, met2 0.25
     - clock tree, global route (stopped)
     - -0.453
     - -34.558
     - 0.052
     - 1,314
     -
     -
     - top_route_2.rst
   * - vpu_top, placement density 0.35
     - clock tree, global route (stopped)
     - 0.620
     - 0.0
     - 0.050
     - 408
     -
     -
     - top_route_2.rst
   * - vpu_top, with scan, rebuilt quad's views
     - clock tree
     - 0.043
     - 0.0
     - 0.050
     -
     -
     -
     - top_route_2.rst
   * - vpu_top, same database
     - global route (30 + 30 iterations, continued with overflow)
     -
     -
     -
     - 1,337
     -
     -
     - top_route_2.rst
   * - vpu_quad, density 0.55, no clock NDR in detailed routing
     - detailed route, fill, GDS
     - -0.852
     - -21.73
     - 0.062
     - 0
     - 0
     - 236,447
     - quad_route_3.rst
   * - vpu_quad, same database after the ECO (not used: finish failed)
     - ECO, detailed route
     - 0.054
     -
     -
     -
     - 0
     -
     - quad_route_3.rst
   * - vpu_top, 10 iterations, margins 20%, no repair after global route
     - global route
     - -1.64
     - -55.42
     -
     - 1,068
     -
     -
     - top_route_3.rst
   * - vpu_top, same database
     - detailed route (antenna round stopped)
     -
     -
     -
     -
     - 0 before the antenna round
     -
     - top_route_3.rst
   * - vpu_quad, ECO e2 on the routed database (flow's margin, dont-use list)
     - ECO, detailed route, finish, GDS
     - -0.277
     - -0.279
     - 0.062
     -
     - 0
     - 229,254
     - quad_route_4.rst
   * - vpu_quad, ECO e3 (0.4 ns margin, load splits)
     - ECO, detailed route, finish, GDS
     - -0.451 (ring outputs)
     - -3.452
     -
     -
     - 0
     -
     - quad_route_4.rst
   * - vpu_top against the routed quad's views, macro diodes, both antenna repairs off
     - global route
     - -1.50
     - -20.96
     -
     - 666
     -
     -
     - top_route_4.rst
   * - vpu_top, same database
     - detailed route, finish, GDS (no ECO)
     - -2.912
     - -97.61
     - -0.080
     -
     - 0 (1,046 antenna nets)
     -
     - top_route_4.rst
   * - vpu_quad rebuilt, revised budgets, port diodes
     - clock tree
     - +0.047
     - 0.000
     - +0.050
     -
     -
     -
     - quad_route_5.rst
   * - vpu_quad, same database, met1 at 65% of its tracks
     - global route (flow's view)
     - +0.037
     -
     -
     - 0
     -
     - 234,037
     - quad_route_5.rst
   * - vpu_quad, same database
     - detailed route, stopped after 14 passes
     -
     -
     -
     -
     - 254
     -
     - quad_route_5.rst
   * - vpu_quad, same pins, one site of padding
     - global route, stopped
     - +0.063 (clock tree)
     -
     - +0.012 (clock tree)
     - 1,012 tiles congested
     -
     -
     - quad_route_5.rst
   * - vpu_top rebuilt (T1), broadcast fence after global placement
     - global route
     -
     -
     -
     - 6,330
     -
     -
     - top_route_5.rst
   * - vpu_top T2, channel repeaters
     - global route
     - -0.10 (clock tree)
     -
     - +0.06 (clock tree)
     - 1,418
     -
     -
     - top_route_5.rst
   * - vpu_top T3, broadcast register held in the south strip
     - global route (flow's mode)
     - -0.15
     - -0.19
     -
     - 297
     -
     -
     - top_route_5.rst
   * - vpu_top, same database
     - detailed route, own extraction in func
     - -0.921
     -
     - -0.005
     -
     - 0 (89 antenna nets)
     -
     - top_route_5.rst
   * - vpu_top T4, fence in place, wires over 700 um cut
     - detailed route, own extraction in func
     - -1.493
     - -33.32
     - -0.023
     - 436
     - 0 (59 antenna nets)
     -
     - top_route_5.rst
   * - vpu_quad, register files relieved (build g)
     - clock tree
     - +0.11
     - 0
     - +0.05
     -
     -
     -
     - quad_route_6.rst
   * - vpu_quad, same database
     - detailed route, own extraction
     - -0.237
     -
     - +0.053
     - 0
     - 0 (17 passes)
     -
     - quad_route_6.rst
   * - vpu_quad, ECO, sign-off
     - signoff run
     - -0.117
     - -0.176
     - +0.053
     - 0
     - 0
     -
     - quad_route_6.rst
   * - vpu_top, T5, lout registers at their ports
     - detailed route, own extraction in func
     - -1.388
     - -32.84
     - +0.031
     - 389
     - 0
     -
     - top_route_6.rst
   * - vpu_top, T6, head copies in the lanes
     - detailed route, own extraction in func
     - -1.042
     - -14.83
     - -0.016
     - 361
     - 0
     -
     - top_route_6.rst
   * - vpu_top, T7, only lout_go to the lanes
     - detailed route, own extraction in func
     - -0.385
     - -0.638
     - +0.075
     - 352
     - 0
     -
     - top_route_6.rst
   * - vpu_quad, second ECO round (sign-off: PASS)
     - sign-off
     - +0.046
     - 0
     - +0.058
     -
     - 0
     - 224,862
     - quad_route_7.rst
   * - vpu_top, T7 with trial rounds E3 and E7 (sign-off)
     - sign-off
     - -0.031
     - -0.031
     - +0.053
     -
     - 0
     - 243,480
     - top_route_7.rst
   * - vpu_quad, release 1.0 (``make signoff``, 5120951)
     - sign-off
     - -0.028
     - -0.055
     - +0.063
     - 
     - 0
     - 224,340
     - release_1_0.rst
   * - vpu_top, release 1.0 (``make signoff``, 5120951)
     - sign-off
     - +0.038
     - 0
     - -0.053
     -
     - 0
     - 242,120
     - release_1_0.rst
   * - vpu_quad, A1 at 50% (rD's recipe, register-file regions)
     - global route
     - -0.141
     - -0.3
     -
     - 0
     -
     - 166,934 (synthesis)
     - quad_recipes.rst
   * - vpu_quad, release 1.1 (``make signoff``, 928b22d)
     - sign-off
     - +0.069
     - 0
     - +0.063
     -
     - 0
     - 224,394
     - make_signoff_7.rst
   * - vpu_top, release 1.1 (``make signoff``, 928b22d)
     - sign-off
     - +0.017
     - 0
     - +0.049
     -
     - 0
     - 281,146
     - make_signoff_7.rst
   * - vpu_quad, A3 at 50% (south register files stacked)
     - global route
     - -0.157
     -
     -
     - 0
     -
     - 166,934 (synthesis)
     - quad_recipes.rst
   * - vpu_quad, A3 in clean run r13 (68228f3)
     - detailed route
     -
     -
     -
     -
     - 0
     -
     - make_signoff_8.rst
   * - vpu_quad, r13's quad with the ECO rounds of 74b0d80 (not a clean run)
     - sign-off
     - -0.1005
     - -0.627
     - +0.097
     -
     - 0
     - 201,640
     - make_signoff_8.rst
   * - vpu_quad, entry clocks clustered, three ECO rounds (aa29e03, not a clean run)
     - sign-off
     - -0.1413
     -
     - +0.0997
     -
     - 0
     - 201,620
     - make_signoff_9.rst
   * - vpu_quad, repeater at ``alu_subtract`` in a fourth round (0f94557 and later, not a clean run)
     - sign-off
     - -0.1184
     -
     - +0.0994
     -
     - 0
     - 201,760
     - make_signoff_9.rst
   * - vpu_top, repaired RTL around the 50% quad (not a clean run)
     - detailed route, ECO's extraction
     - -0.739
     -
     - -0.040
     -
     - 0
     -
     - make_signoff_9.rst
   * - vpu_quad, one subtract register per PE, clean run of 20c3274
     - sign-off
     - -0.0085
     -
     - +0.0664
     -
     - 0
     - 199,845
     - make_signoff_10.rst
   * - vpu_quad, the same with ECO rounds 6 and 7 (f56f628, not a clean run)
     - sign-off
     - +0.0679
     -
     - +0.0663
     -
     - 0
     - 199,890
     - make_signoff_10.rst
   * - vpu_top, clean run of 20c3274
     - sign-off
     - -0.180
     -
     - +0.074
     -
     - 0
     -
     - make_signoff_10.rst
   * - vpu_top, the same with ECO round 3c (2861093, not a clean run)
     - sign-off
     - +0.211
     -
     - +0.074
     -
     - 0
     -
     - make_signoff_10.rst
   * - vpu_quad, clean run of 2006c29 (quad built at fbfb66e, same inputs)
     - sign-off
     - +0.0679
     -
     - +0.0663
     -
     - 0
     - 199,890
     - make_signoff_11.rst
   * - vpu_top, clean run of 2006c29, ECO rounds 1 to 8
     - sign-off
     - +0.255
     -
     - +0.052
     -
     - 0
     -
     - make_signoff_11.rst
   * - vpu_top of 1833ec9 with the antenna closure of e192b8e (ECO rounds 9 to 11, two passes)
     - sign-off
     - +0.260
     -
     - +0.054
     -
     - 0
     -
     - antenna_gds.rst
   * - vpu_quad, clean run of f234657
     - sign-off
     - +0.0679
     -
     - +0.0663
     -
     - 0
     - 199,894
     - make_signoff_12.rst
   * - vpu_top, clean run of f234657, ECO rounds 1 to 8 and the antenna closure (rounds 9 to 11, two passes)
     - sign-off
     - +0.238
     -
     - +0.052
     -
     - 0
     -
     - make_signoff_12.rst

Run times of the last quad build on 8 threads, in seconds: synthesis 58,
floorplan 29, tap cells and grid 7, first global placement and scan stitching
40, pins 4, global placement 385, resizing 88, detailed placement with setup
repair 117, clock tree with repair 115. The CI flow check (``make ci-flow``)
took about 8.5 minutes from synthesis. Two builds from the same inputs gave
databases with the same checksums at every stage.

History of runs and releases
============================

This is the README's account of release 1.0 and of the clean runs after it,
as it stood at commit 928b22d. The present figures and open items are in the
README.

Pictures
--------

.. image:: ../doc/images/vpu_quad_placed.png
   :alt: Placed quad
   :width: 240

The signed-off quad of release 1.1, 480.6 x 957.3 um, placed and routed (the
release run of 928b22d, runs/make_signoff_7.rst, drawn by ``make quad-rf-map
QUAD_MAP_STAGE=6_final QUAD_MAP_REPORT=-``): standard cells grey, the
register files of PEs 0 to 3 in orange, green, purple and blue. The routed
picture of met1 to met4 that stood here before (``make quad-image``) showed
little but the met4 straps, and was taken out.

The routed top level, ``doc/images/vpu_top_routed.png``, is the top after its
six ECO rounds (the clean ``make signoff`` of a4150d9,
``runs/make_signoff_6.rst``, the flow's final report picture scaled by
``make vpu_top-routed-image``): SRAM columns at the west and east edges, the
logic channels with their vertical buses beside the four quads, the plain
cross with the clock trunk, and the south strip with the front end and the
line output registers in its east corner. The placed top of the same
floorplan and its global-route congestion are in
``doc/images/vpu_top_rebuilt_placed.png`` and
``doc/images/vpu_top_rebuilt_congestion.png`` (T4 of
``runs/top_route_5.rst``).

Release 1.0
-----------

Tag ``v1.0`` is commit 5120951. From a clean clone of that commit, ``make
signoff`` and then ``make handoff`` ran on this machine
(``runs/release_1_0.rst``, 8 threads for the quad's flow and both sign-offs,
6 for the top's flow; ``make signoff`` took 4 h 4 min). **Neither level is
signed off**, so the release goes out from the routed databases of that run,
not from signed-off ones, and ``signoff run --release`` was not run.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict of the release run
     - What keeps it from SIGNOFF PASS
   * - ``vpu_quad``
     - **SIGNOFF FAIL**, 26 checks pass (drc, lvs, antenna, ir, power
       15.40 mW among them)
     - electrical: 5 slew pins at 2.152 ns in PE 0's ALU and one load pin at
       117.3 fF, both after the ECO; setup -0.028 ns on a ring input (open)
   * - ``vpu_top``
     - **SIGNOFF FAIL**, 25 checks pass (drc, lvs 11/11, faults 11/11,
       equiv, rtl, gatesim 24/24, ir, power 161.5 mW among them); setup
       +0.038 ns
     - hold -0.053 ns (tt and ff) from ``scan_in[2]`` into a head lockup
       latch; 22 slew and 1 load pins; 62 antenna nets; clock-pin slew
       278 ps at tt on 70 pins; the die-area goal; levels (the quad fails);
       and two failures of bookkeeping: the pending setup row no longer
       fails, and one recorded figure moved (2,682 excepted endpoints
       against 2,680)

Own checks of the release run: flat timing pass at both corners (inside each
quad +0.025 / +0.099 ns, ring hops at least +4.518 / +0.659 ns, quad to top
+1.539 / +0.569 ns, top to quad +1.228 / +0.474 ns, insertion 5.620 ns, ring
skew 0.164 ns), four-state, quad scan shift, channels and IR sum (0.382% /
0.341%) pass; ``scan-top`` (957 registers traced to no clock) and
``scan-pins`` (6 of 16 quad ``scan_in`` sources differ) fail, both because
the checks did not trace through the clock tree's ``clkdlybuf4s`` delay
cells, which the rebuilt top introduced (fixed on main since). Hand-off set:
31 files in ``build/handoff`` with ``manifest.txt`` (size, SHA-256, make
target, commit), each level marked not signed off.

Release notes: what is delivered is the RTL, bench, constraints, flow and
checks of 5120951, and the databases, GDS, netlists, SPEF, quad abstract and
Liberty views, constraint sets and flat timing reports that ``make signoff``
and ``make handoff`` build from them. Every item of ``signoff/pending`` at
5120951 is open at the release: the quad's ring-input setup, the top's
setup, hold into the scan lockup latches, slew and load misses, antenna nets
and clock-pin slew at tt, the die-area goal (7.30 against 6.876 mm2), the
quad's 50% start (built at 42%) and its size (32,889 cells against about
16,000), and three review findings of the line-claim timing (DR-29, DR-30,
DR-33). Their figures at the release run are in the table above and in
``runs/release_1_0.rst``.

Status on main after 1.0
------------------------

Figures come from the runs named beside them, at the commit given. Timing is
at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) with 5% derates and 0.37 ns
setup uncertainty. Figures that involve the SRAM's arcs rest on its
typical-only view and are estimates. The RTL was frozen at commit 6659474,
and each change since is listed with its reason in ``runs/rtl_freeze.rst``
(the latest: the line claims by count, with three input and four output row
buffers, 587558d, and the input beat register, 246ef2c, which fix review
findings DR-29, DR-30 and DR-33).

Clean rebuild of the present RTL and flow (make_signoff_6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/make_signoff_6.rst``: ``make signoff SIGNOFF_ARGS=--record`` on a
fresh clone with an empty build folder, CI's environment and an empty
``HOME``. The quad was built at 50712e9, and make did not repeat it after
the pull. The top was built from synthesis at d70384b, and every one of its
ECO rounds ran at a4150d9; the commits between change only the top's ECO
scripts.

- The quad reads **SIGNOFF PASS**, 27 passed, with the figures below.
- The top reads **SIGNOFF OPEN**, 30 passed. Only goals, the die area in
  ``signoff/pending``, is open.
- Top setup is +0.017 ns (func, ss_100C_1v60), hold +0.049 ns
  (ff_n40C_1v95) and shift setup +3.154 ns, with TNS 0 in every mode and
  corner.
- No slew, load or antenna pin of the top is over its limit, and its
  clock-pin slew is 146.88 ps at tt.
- Routing has 0 violations and LVS passes 11/11, with no fault at either
  macro's edge. DRC, IR (0.380% / 0.342%), faults 11/11, gatesim 24/24 and
  bench 16/16 pass.
- The top has 12,796 cells in synthesis and 23,189 placed, draws
  166.40 mW, and its die is 3,088.38 x 2,362.88 um.
- ``make signoff`` printed ``every step passed``:

  - flat timing: inside each quad +0.069 / +0.099 ns, ring hops at least
    +4.719 / +0.653 ns, quad to top +1.322 / +0.650 ns, top to quad
    +2.032 / +0.333 ns, insertion 5.497 ns, ring skew 0.162 ns;
  - four-state, scan shift of 4 quad and 8 top chains, scan pins, channels;
  - IR sum 0.390% / 0.350%.

- ``runs/signoff.csv`` is this run's record. A second whole ``signoff run``
  of the top on the same databases, from a checkout of 7947022, compared
  it: **SIGNOFF OPEN**, 31 passed, record 17/17, open: goals.

The top's third ECO round was reworked for this run:

- The previous clean rebuild of the present RTL
  (``runs/make_signoff_5.rst``, 3c2363e) left three misses after that round:
  one met2 short through ``u_sram_0_0``, from a repeater whose new net's
  guides crossed the SRAM; 18 slew pins on nets the round had left to the
  repair; and 2 clock pins over the limit at tt.
- The round now puts each repeater half-way along the routed net's guides,
  and keeps those guides for both nets of a split.
- It puts a buf_8 beside weak drivers of short nets over the limit, macro
  outputs included, and a clkbuf_8 at register clock pins over 0.24 ns at
  ss.
- It runs twice (rounds 3 and 3b).

Clean rebuild of ea59500 (make_signoff_4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/make_signoff_4.rst``: ``make signoff SIGNOFF_ARGS=--record`` on a
fresh clone with an empty build folder, brought to 956be9f (the pending list
only) before its sign-offs ran, on the RTL before the claims by count; both
levels through every ECO round that ``make`` runs (the top's five:
clock-split and lockup edit with the full repair; sizing and pin swaps;
repeaters half-way along long routed nets; antenna diodes in a session of
their own; a reroute of the nets still over an antenna ratio with met3 in
place of met1). Its record is ``runs/signoff.csv`` of a24314e. A second
whole ``signoff run`` of each level on the same databases from a checkout of
a24314e, which compares the record: quad **SIGNOFF PASS**, 28 passed; top
**SIGNOFF OPEN**, 31 passed, open: goals.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``vpu_quad``
     - **SIGNOFF PASS**, 27 checks passed (record not compared in a
       recording run), every figure as in the rebuilds of 93dbd65 and
       240e866
     - setup +0.069 ns (func, ss_100C_1v60), hold +0.063 ns (ff_n40C_1v95),
       TNS 0 in every mode and corner; no slew, load or antenna miss; DRC no
       marker, LVS 9/9, gatesim 24/24; IR 0.010%; power 15.40 mW; 32,889
       cells in synthesis, 34,703 placed; utilisation 51.2%; die 480.6 x
       957.3 um
   * - ``vpu_top``
     - **SIGNOFF OPEN**, 30 checks passed; open: goals (die area, on the
       pending list)
     - setup +0.041 ns (func, ss_100C_1v60), hold +0.052 ns (ff_n40C_1v95),
       TNS 0 in every mode and corner; **no slew, load or antenna miss**;
       clock-pin slew 119 ps at tt, port-register skew 0.402 ns; DRC no
       marker, LVS 11/11, faults 11/11, equiv, rtl, gatesim 24/24, bench
       16/16, levels; IR 0.374%; power 162.26 mW; 11,796 cells in synthesis,
       21,360 placed; die 3,088.38 x 2,362.88 um (7.30 mm2 against the
       6.876 mm2 goal)

Own checks of that run, all pass (``make signoff: every step passed``): flat
timing at ss_100C_1v60 / ff_n40C_1v95 (inside each quad +0.069 / +0.099 ns,
ring hops at least +4.719 / +0.652 ns, quad to top +1.770 / +0.645 ns, top
to quad +2.230 / +0.348 ns, clock insertion 5.594 ns, ring-register skew
0.163 ns), four-state, scan shift of all 4 quad and 8 top chains, scan pins,
channels, IR sum (0.383% / 0.343%). ``make handoff`` marks the quad signed
off and the top not signed off.

Earlier clean rebuilds
~~~~~~~~~~~~~~~~~~~~~~

**Clean rebuild of 240e866** (``runs/make_signoff_3.rst``): the same quad;
the top through four ECO rounds with the same slacks, no slew or load miss
and 2 antenna nets, which the fifth round of ea59500 closes.

**Clean rebuild of 93dbd65** (``runs/make_signoff_2.rst``): quad SIGNOFF
PASS with the same figures; top setup +0.079 ns, hold +0.051 ns, 14 slew
pins, 64 antenna nets. Own checks of that run, all pass: flat timing (inside
each quad +0.069 / +0.099 ns, ring hops at least +4.719 / +0.652 ns, quad to
top +1.781 / +0.645 ns, top to quad +2.229 / +0.350 ns, insertion 5.450 ns,
ring skew 0.163 ns), four-state, scan shift of all 4 quad and 8 top chains,
scan pins, channels, IR sum (0.383% / 0.343%).

Sign-off and CI at 928b22d
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off is the machine's ``signoff`` command, and only its SIGNOFF PASS
counts: the quad reads it from the clean ``make signoff`` runs of ea59500
and of the present commit's flow (``runs/make_signoff_6.rst``); the top
reads SIGNOFF OPEN in both (the die goal), so it is not signed off, and
release 1.0 is not signed off at either level. CI: ``bash .ci/run`` on a
fresh clone of 7947022 with ``CI=true`` and an empty ``HOME`` printed ``14
passed, 0 failed`` in 896 seconds on the build machine, beside a sign-off
run (899 seconds on a4150d9); the later commits change run records and
documents.

Earlier, ``make ci`` (through ``bash .ci/run``) on a fresh clone of commit
a24314e with an empty ``HOME`` printed ``14 passed, 0 failed`` in 525
seconds on 15 cores, beside a sign-off run.

Targets and figures at 928b22d
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures in this table come from the runs named in it.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Measured
     - Run, commit
   * - Throughput at least 16.0 operations per cycle
       (``FIGURE ops_per_cycle``)
     - 16.000
     - sign-off's bench at both levels, f118b3c; top bench after the
       head-pointer change, 338a0b4
   * - Line bus one beat per cycle each way under any operation stream
     - 1.000 in and 1.000 out in ``mem_heavy`` and ``line_rate`` (lines of a
       multiple of four beats under a memory-heavy stream); sign-off's
       figure ``bench_line_beats_per_cycle`` is 0.471, the beats per cycle
       of the sustained ``workload`` run, which moves only the lines that
       its program needs. Under a ``LOAD`` in every cycle, eight lines of
       every length from 2 to 20 beats keep one beat per cycle in each
       direction, and 60 random phases of 1 to 64 beats show no stall or gap
       for lines of 2 beats or more (``lengths``, ``random``). Lines of one
       beat run below that rate (2 stalls in 8 beats in, 1 gap out), and a
       line of 4k+1 beats followed by lines of 2 beats loses a cycle (DR-36,
       open)
     - bench ``mem_heavy``, ``line_rate``, 1621ab2; ``workload``, f118b3c;
       ``make bench-review``, 246ef2c
   * - Quad about 16,000 cells (sign-off's bar 48,000, 1.5 times the locked
       32,000)
     - 32,889 in sign-off's count of the flow's synthesis (16,452
       area-mapped); four other recipes tried (``runs/quad_recipes.rst``,
       pending)
     - ``make signoff-quad``, f118b3c
   * - Top about 11,000 cells (sign-off's bar 33,000, 1.5 times the locked
       22,000)
     - 11,796 in sign-off's count of the flow's synthesis with each line
       lane kept whole
     - ``make signoff-top``, 2b4667c
   * - Quad utilization starts at 50%
     - 50% did not route with any recipe; built at 42% (480.6 x 957.3 um),
       51.2% cell area in the core after routing (pending)
     - ``runs/quad_recipes.rst``; ``make signoff``, ea59500
       (``runs/make_signoff_4.rst``)
   * - Quad detailed route clean
     - 0 violations after 17 passes, then 0 after each ECO round; DRC (no
       marker), LVS 9/9, antenna and routing pass
     - ``runs/quad_route_6.rst``, ``runs/quad_route_7.rst``;
       ``make signoff-quad``, e93870e
   * - Quad setup and hold, both modes, slow and fast
     - setup +0.069 ns in func at ss_100C_1v60, +2.055 ns at tt, +2.782 ns
       at ff; hold +0.063 ns at ff, +0.141 ns at tt; shift met (+26.973 ns
       at ss); TNS 0; no slew, load or fanout miss
     - ``make signoff``, ea59500 (``runs/make_signoff_4.rst``)
   * - Quad sign-off, whole run
     - **SIGNOFF PASS**: 27 checks pass (slack, clocks, electrical, antenna,
       drc, lvs 9/9, ir, power 15.40 mW, gatesim 24/24, equiv, rtl, mutants,
       coverage among them); the same figures in the clean rebuilds of
       93dbd65, 240e866, 246ef2c and 50712e9
     - ``make signoff``, ea59500 (``runs/make_signoff_4.rst``);
       ``make signoff`` with the quad of 50712e9
       (``runs/make_signoff_6.rst``), whose record is ``runs/signoff.csv``
   * - Quad static IR drop at most 1.0%
     - pass, VDD 0.010%, VSS 0.008% (sign-off's ir check)
     - ``make signoff``, ea59500 (``runs/make_signoff_4.rst``)
   * - Top global route without overflow
     - T7: 352 units after ten iterations (continued with congestion
       allowed; the detailed router cleared them)
     - ``runs/top_route_6.rst``, 338a0b4
   * - Top detailed route clean
     - T7: 0 violations after 28 passes; after the ECO 0 again
     - ``runs/top_route_6.rst``, 338a0b4 and 54642e6
   * - Top setup and hold
     - setup +0.017 ns in func at ss_100C_1v60, +3.646 ns at tt, +4.443 ns
       at ff; hold +0.049 ns at ff, +0.132 ns at tt; shift +3.154 ns at ss;
       TNS 0; 20,816 timed endpoints; no slew, load or antenna miss. Release
       1.0: setup +0.038 ns, hold -0.053 ns, 22 slew and 1 load misses
     - ``make signoff``, a4150d9 (``runs/make_signoff_6.rst``);
       ``make signoff``, 5120951 (``runs/release_1_0.rst``)
   * - Top sign-off, whole run
     - **SIGNOFF OPEN**, 30 passed (drc, lvs 11/11, routing, faults 11/11,
       equiv, rtl, gatesim 24/24, bench 16/16, crossings, clocks with 146.88
       ps clock-pin slew at tt, electrical, antenna, levels, ir, power
       166.40 mW among them); open: goals (die area). Release 1.0: **SIGNOFF
       FAIL**, 25 passed
     - ``make signoff``, a4150d9 (``runs/make_signoff_6.rst``);
       ``make signoff``, 5120951
   * - Ring ports 8.0 ns in and out
     - in the quad constraint set, unchanged
     -
   * - Quad budgets revised once from flat timing
     - op 4.0 to 7.5 ns, ctl 4.0 to 5.5 ns, status 4.0 to 6.5 ns,
       ``quad_id`` setup over two cycles, the rest unchanged; table with
       reasons in ``doc/plan.rst`` (Ports and budgets) and
       ``runs/quad_budgets.rst``
     - ``make flat-timing`` on the routed levels of 73d2188; constraints of
       9d0e40b and cb00785
   * - Plain top channels at most 25 um
     - 20.24 um vertical and 21.95 um horizontal arm of the cross
       (``make check-channels``)
     - ``runs/top_route_2.rst``, bec6821
   * - Outline about 1.3:1
     - 3,088.38 x 2,362.88 um, 7.30 mm2, 1.31:1; the locked goal of
       6,876,000 um2 is missed (pending)
     - bec6821
   * - Clock insertion at most 6.0 ns
     - 5.497 ns at the latest register (ss_100C_1v60, sign-off's extraction
       of both levels)
     - ``make flat-timing`` in ``make signoff``, a4150d9
       (``runs/make_signoff_6.rst``)
   * - Neighbouring quads' ring-register skew at most 0.6 ns
     - 0.162 ns at ss_100C_1v60, 0.052 ns at ff_n40C_1v95
     - ``make flat-timing`` in ``make signoff``, a4150d9
       (``runs/make_signoff_6.rst``)
   * - Flat timing in all four contexts
     - **pass** at both corners: inside each quad +0.069 ns setup / +0.099
       ns hold, ring hops at least +4.719 / +0.653 ns, quad to top +1.322 /
       +0.650 ns, top to quad +2.032 / +0.333 ns; ``quad_id`` pins carry no
       timed path
     - ``make flat-timing`` in ``make signoff``, a4150d9
       (``runs/make_signoff_6.rst``)
   * - Static IR drop of both levels at most 3%
     - VDD 0.010% + 0.380% = 0.390%, VSS 0.008% + 0.342% = 0.350%: pass
     - ``make check-ir`` in ``make signoff``, a4150d9
       (``runs/make_signoff_6.rst``)
   * - Mutants: 85% of 30, 70% of 20 in control
     - top: pass (sign-off's mutants check after the head-pointer change);
       quad: 100% and 90% by the design's own bench
     - ``signoff run --only ...mutants``, 338a0b4; ``make signoff-quad``,
       f118b3c
   * - Coverage 90% of lines and branches
     - pass at both levels
     - same runs
   * - Scan: four chains per quad, eight at the top, ``host_clk`` on its own
     - quad 4 chains (2,313 flops); top 8 chains with the quad chains joined
       in the RTL through lockups, stitching adds only the top's flops;
       ``make scan-pins`` finds every quad ``scan_in`` with its synthesised
       source
     - ``make scan-top``, 73d2188; rebuilt top placement, 3453608
   * - Review of the changed claim timing
     - 10 cases (DR-25 to DR-34): all hold, DR-29, DR-30 and DR-33 after the
       claims by count; the claims by count reviewed again: 9 findings, 7
       with no fault in the RTL (documents amended), DR-35 (unused claims in
       a long output stall with short lines, not reproduced) and DR-36 (no
       cycle in hand for 2- and 5-beat lines) open
     - ``make bench-review``, 246ef2c; ``doc/design_review.rst``
