vpu_quad: first routing
=======================

The rebuild with the current RTL ended the clock tree step at -0.15 ns setup
and +0.05 ns hold (placement parasitics), close enough to go on to global
route. It did not converge::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs

Global placement had already warned of this. Its routability pass gave up at a
weighted congestion of 1.37 with nearly a third of the tiles overflowed::

  [INFO GPL-0042] Number of overflowed tiles: 2411 (30.62%)
  [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The overflow was nearly all vertical (met2 and met4) and lay over the register
files and multipliers of the PEs, and along the west pin edge. We tried three
sets of layer adjustments on the clock-tree database (0.2 on every layer, the
stock setting, and two lighter ones down to 0.3, 0.15, 0.1 and 0.05 on met1 to
met4). None of them removed the overflow within 30 iterations, so the core at
50% utilization is too small for four routing layers.

``CORE_UTILIZATION`` is now 42, which gives the core 19% more area. The die
grows from 436.3 x 868.6 um to 475.7 x 947.4 um, and the floorplan rules
accept a setting of 40 to 55. Utilization after the clock tree fell from 61%
to 53%, and the tree step then ended at +0.05 ns setup and hold. The top level
must place the larger outline.

With the larger core, the first adjustments (0.45, 0.3, 0.15, 0.1) still left
about 3,300 vertical overflow after 20 iterations. Taking them off met2 and
met4 and putting more on met1 (0.4, 0.1, 0.15, 0.0) routed with no overflow
after a few extra iterations::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1             70655         44293           62.69%             0 /  0 /  0
  met2            102952         79578           77.30%             0 /  0 /  0
  met3             68966         24543           35.59%             0 /  0 /  0
  met4             60248         35725           59.30%             0 /  0 /  0

These settings are in flow/vpu_quad/global_route.tcl (``PRE_GLOBAL_ROUTE_TCL``),
with the tie-cell padding.

.. list-table::
   :header-rows: 1

   * - Core utilization setting
     - Layer adjustments, met1 to met4
     - Global-route overflow
     - Utilization after the tree
   * - 50%
     - 0.6, 0.45, 0.2, 0.15
     - not removed (19,031 vertical at iteration 5)
     - 61%
   * - 50%
     - 0.2, 0.2, 0.2, 0.2
     - not removed in 30 iterations
     - 61%
   * - 42%
     - 0.45, 0.3, 0.15, 0.1
     - 3,334 vertical at iteration 20
     - 53%
   * - 42%
     - 0.4, 0.1, 0.15, 0.0
     - 0
     - 53%

Repair at global route started far from closure (-2.60 ns on
``g_pe[0].u_pe/operand_b[15]``, a weak driver on a long route) and ended 2 ps
short of the flow's 0.05 ns setup margin, with hold met after 7 buffers::

      final |       5 |     160 |       18 |      3 |    24 |    +0.4% |   -0.052 |      -23.7 |       -0.1 |     39 | u_control/mem0_wdata\[22\]$_DFFE_

It took 485 s, most of the 16.6 minutes of the step. Pin access took another
236 s.

Antennas are repaired once, after global route, with a ratio margin of 30%
(flow/vpu_quad/antennas.tcl, ``SKIP_ANTENNA_REPAIR = 1`` for the stock repair
without a margin). The first pass found 385 violations, and 106 jumpers and
27 diodes cleared them all.

The abstract views for the top (``make quad-abstract
QUAD_ABSTRACT_SOURCE=5_1_grt``) now come from this database, with placement
parasitics, so that the top sees the new outline. flow/vpu_quad/abstract.tcl
reads the stage's SPEF instead where one exists, and the finish step writes one
per corner (flow/vpu_quad/final.tcl: max RC for slow, min for fast, nominal for
typical).

Detailed routing
----------------

Detailed routing of 5_1_grt.odb started at 28,565 violations after its first
pass, which alone took 16 minutes on 8 threads, and was still at 27,280 at 70%
of the second. With met2 at 77% after global route it converges slowly, and the
core may need to grow again or met2 to be relieved further. Its result, the fill, the finish step,
the GDS and the sign-off run are not in this record.

Not done or not checked
-----------------------

- Detailed routing had not ended when this record was written, so there is no
  DRC, LVS, antenna, IR-drop or extracted timing figure for the quad yet.
- The RTL of the quad was edited in the working tree after this synthesis
  (17:55). The layout is of the synthesis from the committed RTL, and a plain
  ``make quad-route`` now resynthesizes first, because the canonicalized RTL is
  newer than the netlist. Global and detailed routing were therefore run
  with the stock stage scripts through ``make quad-step STEP=run`` (logs
  quad_stage5.log and quad_stage5b.log), which has no dependencies. Two earlier
  global-route runs had also been ended by a SIGTERM from outside the flow.
- The per-corner extraction in flow/vpu_quad/final.tcl has not run on a routed
  database yet.
