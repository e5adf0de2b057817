vpu_top: first floorplan and placement
======================================

These runs took the top level through global routing with the SRAMs and four
hardened quads as macros (``make vpu_top-grt``, 4 threads). The quad abstract
did not exist yet, so the quads are a stand-in of the measured quad size
(435.6 x 867.1 um), with pins on the planned edges and a Liberty view of
2.0 ns setup and 3.0 ns clock to output at the slow corner. Every figure here
that involves a quad pin, and every SRAM arc, is an estimate.

Floorplan
---------

flow/vpu_top/floorplan.tcl finds the macros by master and places them from the
core outline. The measured quad is 9% larger in each direction than planned,
so the die grew from 2,600 to 2,678.6 um to keep the 200 um logic channels
(1.29:1 instead of the first cut's 1.25:1).

.. list-table::
   :header-rows: 1

   * - Object
     - Lower left (um)
     - Orientation
   * - Die, core
     - 0, 0 to 2678.58, 2080; core 10.12, 10.88 to 2668.46, 2069.92
     -
   * - West SRAM column, bottom to top: 0.1, 0.0, 3.0, 3.1
     - x 10.12; y 163.86, 639.96, 1116.06, 1592.16
     - FN (MY)
   * - East SRAM column, bottom to top: 1.1, 1.0, 2.0, 2.1
     - x 1985.36; same y
     - N
   * - u_quad0, u_quad1
     - 893.78, 239.36 and 1349.62, 239.36
     - N, FN
   * - u_quad3, u_quad2
     - 893.78, 1125.50 and 1349.62, 1125.50
     - FS, S

The SRAM tops lie at 580.40, 1056.50, 1532.60 and 2008.70 um, each 0.8 um
above a multiple of 6.9 um (84, 153, 222 and 291 times), which is the grid on
which the macro's met3 pins routed before. The column pitch of 476.1 um
(69 x 6.9) leaves gaps of 59.56 um. The south strip is 153 um and the strip
above each column 61.2 um. Both SRAM columns and their ``dout1`` edges keep
rows, and the columns stand flush with the core edge. The quad group is
centred above the south strip, with 20.24 x 19.04 um central channels and
logic channels of 200.56 (west) and 200.14 um (east).

Fixes on the way
----------------

**Floorplan repair.** The stock floorplan step ran ``repair_timing`` on the
unbuffered netlist and had not finished after 2.5 minutes::

     760* | ... |  -16.551 |  -390.3 | -18311.2 |  1609 | u_cfg_port.clk_ack$_DFFE_PN0P_/D

The path runs through the core reset, one inverter with a fanout of 802
(23.4 ns). That is a buffering problem for placement, so
``REMOVE_ABC_BUFFERS = 1`` now skips this repair, and the floorplan takes 20 s.

**Routability-driven placement.** Global placement reverted round after round
without converging::

  [INFO GPL-0042] Number of overflowed tiles: 78326 (67.07%)
  [INFO GPL-0049] Routing congestion (1.2540) higher than minimum (1.2372). Consecutive non-improvement count: 2.
  [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.

It was at iteration 1,720 after 9 minutes. Its estimate counts every net over
the SRAMs and quads, which block met1 to met4 (the top's routing layers), so
two thirds of its tiles look full. With ``GPL_ROUTABILITY_DRIVEN = 0`` global
placement takes 4 min 43 s, and congestion is judged by the global router.

**Supplies of new cells.** Buffers from timing-driven placement and resizing
had no supply connection (16,888 open supply pins in 3_place.odb).
flow/vpu_top/connect.tcl runs ``global_connect`` after global placement,
resizing, detailed placement and the clock-tree repair. 4_cts.odb has none open.

**Scan controls after the tree.** The flow leaves ``scan_en`` and
``scan_mode`` free with a budget on ``clk``. Once clocks were propagated, the
repair after the tree chased the reset bypass into ``host_clk`` registers::

     0* | ... |  -11.015 |  -346.1 |  -395.7 |  36 | u_cfg_port.cfg_rdata\[27\]$_DFFE_...

That relation exists only between the func periods, where both controls are
constant. The flow-only branch of the SDC now sets a false path from the two
ports to ``host_clk``. Sign-off's modes do not read it.

**Constraint checks.** ``set_max_transition`` on SRAM pins stops OpenSTA
(``STA-0100 unsupported object type Pin``), so the SDC holds every net to
0.75 ns and the SRAM address and mask pins are listed under
``[[timing.macro_pin]]``. The first early run failed ``sdc`` on ports that the
locked budgets leave open (drivers and loads, status, scan, and the functional
ports in shift). signoff/vpu_top.toml gives them buf_2, 20 fF, the status
share of 45%, 40% for scan, and the func shares in shift.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Global placement
     - Placed WNS, func, ss (ns)
     - Early sign-off
   * - First, stock settings
     - repair stopped by hand at 2.5 min
     - not reached
     -
     - FAIL (sdc, 8 items)
   * - Floorplan repair skipped
     - 20 s
     - stopped by hand at 9 min
     -
     - PASS
   * - Placer without congestion estimate
     - 20 s
     - 4 min 43 s
     - PLACED_WNS
     - PASS (PARTIAL)

PLACED_DETAIL

What was not checked
--------------------

The quad paths rest on the stand-in view, and the SRAM arcs on the scaled
typical view. Clocks were ideal at placement. The tree builder put the 16 SRAM
clock pins, the eight read-register clock gates and the four quad clock pins on
one macro tree, which has not been balanced against the register tree.
Nothing was detail-routed, so antennas, DRC and the IR drop with the feed
points of signoff/vpu_top.toml are open.
