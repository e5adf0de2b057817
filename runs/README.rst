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

Run times of the last quad build on 8 threads, in seconds: synthesis 58,
floorplan 29, tap cells and grid 7, first global placement and scan stitching
40, pins 4, global placement 385, resizing 88, detailed placement with setup
repair 117, clock tree with repair 115. The CI flow check (``make ci-flow``)
took about 8.5 minutes from synthesis. Two builds from the same inputs gave
databases with the same checksums at every stage.
