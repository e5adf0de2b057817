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
above a boundary of the global router's 6.9 um tiles (84, 153, 222 and 291
tiles up), where the macro has routed before. The column pitch of 476.1 um
(69 x 6.9) leaves gaps of 59.56 um. The south strip is 153 um and the strip
above each column 61.2 um. The columns stand flush with the core edge, so no
row narrower than 14 um is left beside them, and every ``dout1`` edge faces
rows (a gap or the top strip). The quad group is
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
     - PARTIAL, nothing failed
   * - Placer without congestion estimate
     - 20 s
     - 4 min 43 s
     - 1.238
     - PARTIAL, nothing failed

Placed timing in func (``make vpu_top-timing``, placement parasitics, ideal
clocks, the SDC's flow derates on the SRAM)::

  worst slack max 1.238
  tns max 0.000
  worst slack min 0.057
  depth  35  slack   1.238  u_line_out.beat_index[1]$_DFFE_PN0P_/Q -> u_op_input.skid_op[17]$_DFFE_PN0P_/D

The worst paths run from the line-out beat counter through the issue hold to
the operation skid register. The SRAM paths keep more: 2.104 ns from ``dout1``
to the read register (``u_sram_2_1``), 3.52 ns into ``din0`` and 6.6 ns into
``addr1``, and 0.44 ns of hold at the SRAM inputs at the fast corner. The
placed database still has 27 slews of up to 0.81 ns against the 0.75 ns limit
and five ``dout1`` loads just over 27.6 fF. These were not checked after the
tree.

After the tree and the repair in flow/vpu_top/cts.tcl, with both corners
loaded and the scan controls free, the flow reports 0.45 ns of setup and
0.05 ns of hold slack. The repair added 715 hold buffers for 659 endpoints.
The tree builder put the 16 SRAM clock pins, the eight read-register clock
gates and the four quad clock pins on one macro tree, which explains most of
them.

Global route
~~~~~~~~~~~~

The global router (6.9 um tiles, met1 to met4, the adjustments of
flow/vpu_top/route.tcl) left overflow after its first passes and did not clear
it. Its congestion reports gave 19,693 units of overflow after 5 extra
iterations, 14,982 after 10, 20,219 after 15 and 16,578 after 25, when it
dropped the clock nets' non-default rule and started over. We stopped it there.
The report after ten extra iterations, sorted by region:

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles over capacity, horizontal
     - Tiles over capacity, vertical
     - Overflow
   * - Over the quads
     - 8,988
     - 704
     - 10,186
   * - Over the SRAMs
     - 449
     - 870
     - 1,415
   * - SRAM gaps
     - 175
     - 247
     - 1,753
   * - Logic channels
     - 119
     - 839
     - 1,088
   * - Central channels
     - 266
     - 37
     - 447
   * - South strip, strips above and below the quads
     - 3
     - 83
     - 93
   * - Total
     - 10,000
     - 2,780
     - 14,982

Most of it is nets that the router takes straight across the quads, where
met1 and met3 have no capacity. They run between the two logic channels: the
read data of the west SRAMs goes to the output row registers of the line-out
lanes, which the placer put in the east channel beside the ``lout`` pins
(``u_lane3.out_row``, driven from x = 785 um), and the input beats go the other
way. The quad group leaves only the south strip and the 75 um strips above and
below it for some 200 such signals. The logic channels themselves overflow
mostly vertically (839 tiles), and the SRAM gaps at the pins of the macros.

DR-11 is therefore not closed. The channels' own vertical load is close to
their capacity, and the crossing traffic between the columns is a floorplan
problem that the design review did not count. Keeping each lane's row
registers beside its own SRAMs would remove most of the crossing; otherwise
the strips above and below the quad group must be widened.

Real quad abstract
~~~~~~~~~~~~~~~~~~

The quad's first abstract (435.58 x 867.16 um, from its clock-tree database)
arrived at the end, and the same scripts placed the top with it unchanged
(6 min 24 s to detailed placement)::

  worst slack max 1.499
  tns max 0.000
  worst slack min -0.682
  tns min -149.017
  u_sram_3_0.read_taken$_DFF_PN0_/D (sky130_fd_sc_hd__dfrtp_1)    0.030   -0.652   -0.682 (VIOLATED)

The hold misses start at quad outputs (``mem0_ren`` into the read-register
enable), whose arc in the fast view arrives 0.652 ns before the clock edge.
They are for the tree step to repair, but the negative arrival should be
checked in the quad's view first. That run has not been taken through the
tree or global routing.

Run times on 4 threads: synthesis 30 s, floorplan 20 s, tap cells and grid
7 s, global placement 283 s, resizing 44 s, detailed placement 60 s, clock
tree with repair 74 s. Global routing spent 3 minutes on pin access and 21
minutes in extra iterations before it was stopped.

What was not checked
--------------------

The quad paths rest on the stand-in view, and the SRAM arcs on the scaled
typical view. Clocks were ideal at placement. The tree builder put the 16 SRAM
clock pins, the eight read-register clock gates and the four quad clock pins on
one macro tree, which has not been balanced against the register tree.
Nothing was detail-routed, so antennas, DRC and the IR drop with the feed
points of signoff/vpu_top.toml are open.
