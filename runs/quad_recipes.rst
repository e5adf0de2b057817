vpu_quad: synthesis recipes at 50%
==================================

The flow's quad recipe (``SYNTH_ARGS = -noabc``, the ABC area script, no
adder map, Kogge-Stone carry networks) maps the frozen RTL to 32,889 cells
against the 16,000 that the plan started from, and the quad only routed with
its core at 42%. We tried recipes that map closer to 16,000 cells on the
frozen RTL (6659474, with the top-level changes of this pass, none of which
touch the quad), each with the core at 50% and aspect 2, through placement
and global route on 4 threads. Work folders ``build/quad_rA`` to
``quad_rE``; the settings are make overrides on top of
``flow/vpu_quad/config.mk``.

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 10 16 26

   * - Run
     - Recipe
     - Cells
     - Area (um2)
     - Placed WNS / TNS (ns)
     - Global route at 50%
   * - rA
     - ABC delay script at 12.345 ns (``ABC_AREA = 0``), no adder map,
       Kogge-Stone carries
     - 17,898
     - 169,116
     - -0.135 / -0.512
     - 2,252 tiles over, 14,312 units at iteration 25; stopped
   * - rB
     - ABC area script, full-adder map, Brent-Kung carries
     - 22,168
     - 163,865
     - -7.960 / -3,111.8
     - not judged
   * - rC
     - the stock recipe: delay script, full-adder map, Kogge-Stone
     - 15,459
     - 161,659
     - -3.145 / -1,274.3
     - not judged
   * - rD
     - as rA with Brent-Kung carries (the stock ``$lcu`` map)
     - 17,538
     - 166,934
     - -0.242 / -0.435
     - 847 tiles over, 5,547 units at iteration 25; stopped
   * - rE
     - rD with ``PLACE_DENSITY = 0.50`` in place of 0.55
     - 17,538
     - 166,934
     -
     - 1,296 tiles over, 5,543 units at iteration 10; stopped
   * - present
     - ``-noabc``, area script, no adder map, Kogge-Stone
     - 32,889
     - 190,897
     - (quad_place_3.rst)
     - overflowed at 50% (quad_route_1.rst); none at 42%

Placed timing is ``make quad-timing QUAD_TIMING_STAGE=3_place`` at
ss_100C_1v60 with scan flops, clock gates, 5% derates and 0.37 ns of
uncertainty, ideal clocks, and the revised port budgets. The worst paths:

- rA: ``g_pe[0].u_pe/operand_b[0]`` to ``u_core/write_data[17]``, 29 cells;
- rB: ``g_pe[1].u_pe/u_multiplier/sum_q[7]`` to ``result5_q[15]``, 30 cells,
  the multiplier's final add as a ripple of full adders;
- rC: ``u_control/alu_subtract`` to ``g_pe[2].u_pe/operand_a[10]``, 37 cells,
  the ALU's adder as a ripple of full adders;
- rD: ``g_pe[0].u_pe/operand_b[5]`` to ``u_core/write_data[17]``, 33 cells.

rB and rC placed with the first pin plan, whose 6-track memory pin pitch put
``mem1_*`` below the south edge of the 820 um high quad. That does not move
their internal paths, which miss by 3 to 8 ns, so they were not placed again.
``flow/vpu_quad/pins.tcl`` then took 4 tracks for that height in rA, rD and
rE; at the present quad's 957 um it keeps 6.

Cause of the overflow
---------------------

rA and rD met the timing bar, so their global routes were read. The overflow
is mostly horizontal (90% of the units in rD, 77% in rA) and sits in two
spots only, the south-west and north-west corners (x 0 to 200 um, y 0 to 200
and 600 to 820 um), over the register files of PEs 0 and 2 and of PEs 1 and
3, with part of the core beside them (rD's placed cells there: 847 and 998
register-file cells, 172 and 256 of the core). A tile of rD::

  violation type: Horizontal congestion
        comment: capacity:12 usage:30 overflow:18
        bbox = (96.6000, 48.3000) - (103.5000, 55.2000) on Layer -

Global placement saw it first. Its routability mode inflated the cells from
177,020 to 318,348 um\ :sup:`2` in nine rounds, nearly the whole core, and
gave up at a weighted congestion of 1.25::

  [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

A lower density (rE) spread the rest of the quad but not the register files,
and the overflow stayed. The register files are the same netlist in every
recipe (flip-flops and two 16-to-1 read multiplexers for each bit), so no
recipe changes their wiring demand; only the area around them does.

Decision
--------

The recipe to take was the one nearest 16,000 cells whose placed WNS is
within 5% of the period (0.617 ns) and whose global route at 50% has no
overflow. rA and rD meet the first two and miss the third, rB and rC miss the
timing bar by 3 to 8 ns. None qualifies, so the quad keeps its present recipe
and its 42% core (480.6 x 957.3 um). The quad's size, its 50% start and the
top's die area goal stand in ``signoff/pending`` with these figures. rD at
17,538 cells is the recipe to return to once the register files are drawn
with less wiring (for example as latch arrays with one read multiplexer a
word), which is an RTL change.

Register files at 50%
---------------------

The record above was read on the flow of ed2e921. Since then the quad's
flow caps the placer's routability density at 0.70 (342fa29) and keeps more
of met1 and met3 in global route (3b3ad36, bb4951f). We ran rD again on the
present flow (2026-12-23, 4 threads for synthesis to placement, 3 for the
attempts), with ``flow/vpu_quad/pins.tcl`` taking four tracks a memory pin
where six would run past the south edge, as it did for rA, rD and rE. The
work folders are ``build/quad_rD``, ``quad_A1`` and ``quad_A2``, and the
pictures come from ``make quad-rf-map`` on each folder's ``4_cts`` database
and the global route's congestion report. Grey is every other cell, and
orange, green, purple and blue are the register files of PEs 0 to 3. Red and
blue outlines are tiles over capacity, horizontal and vertical.

The bar for each attempt is the one above: 17,538 cells (rD's recipe),
placed WNS at ss_100C_1v60 within 0.617 ns, and a global route with no
overflow, which here includes the incremental routes after the flow's own
repair at global route.

.. list-table::
   :header-rows: 1
   :widths: 12 34 14 20 20

   * - Run
     - Register files
     - Placed WNS / TNS (ns)
     - Global route
     - Repair at global route
   * - rD
     - where the placer puts them
     - -0.116 / -0.602
     - 0 overflow after 4 extra iterations
     - WNS -0.175 ns, then the incremental route stopped with 26 tiles and
       55 units over, all vertical (GRT-0116)
   * - A1
     - a region each, 110 x 200 um, PEs 0 and 2 in the south-west corner,
       1 and 3 in the north-west
     - -0.143 / -0.357
     - 0 overflow after extra iterations
     - WNS -0.141 ns, every incremental route ends with 0 overflow
   * - A2
     - a region each, 110 x 203 um, all four stacked on the west edge
       (PEs 0, 2, 3, 1 from the south)
     - -0.277 / -1.565
     - 0 overflow, but only after 25 or more extra iterations (61 s against
       13 s)
     - WNS -1.434 ns on 371 endpoints, then the router crashed in its
       incremental route (GRT-0183, heap underflow on ``clknet_0_clk_regs``)
   * - A3
     - a region each on rows and sites: PEs 2 and 0 stacked in the south,
       each 220 x 101 um, PE 2's below; 1 and 3 as in A1
     - -0.089 / -0.113
     - 0 overflow
     - WNS -0.157 ns, every incremental route ends with 0 overflow

rD
~~

.. image:: images/quad_rD_50.png
   :width: 200

Each register file packs into a strip about 45 um wide and 240 um high
against the west edge (10th to 90th percentile of its cells: x 12 to 57 um,
y 37 to 282 um for PE 0), close to full density, two files to a corner. The
first route has no overflow on the present flow, but after the repair at
global route (265 cells sized, 39 buffers) the incremental route gave up on
vertical overflow inside the files of PEs 0 and 1. The nets in those tiles
are the entries' outputs into the read multiplexers and the entry clocks'
trees::

  violation type: Vertical congestion
        comment: capacity:14 usage:17 overflow:3
        bbox = (41.4000, 110.4000) - (48.3000, 117.3000) on Layer -

So the cause is the files' own density. Their multiplexer trees and the
sixteen entry-clock trees of each file run along a strip a quarter as wide
as the file's wiring needs.

A1
~~

.. image:: images/quad_A1_50.png
   :width: 200

``flow/vpu_quad/register_files.tcl`` puts each file in a placement region of
110 x 200 um before the first global placement, which holds its 11,000
um\ :sup:`2` of cells at about half density. The regions keep the corners
that the placer chose in rD. Every global route of the stage ended with no
overflow. The picture's outlines are the report written during the incremental
route after the timing repair, before the router finished. That route dropped
the clock non-default rule on 12 entry-clock nets of PE 0 to fit (GRT-0273),
which the detailed route does on every net anyway (5c4b7b7). met2 use fell
from 78% to 69% and met4 from 56% to 42%, and the wire length from
1,332,859 um to 1,231,643 um.

A2
~~

.. image:: images/quad_A2_50.png
   :width: 200

Stacking the four files on the west edge took PE 2's and PE 3's files away
from the rest of their PEs, and the operand paths of PE 2 missed by 1.4 ns
at global route. The first route needed over 25 extra iterations, with
overflow beside the files in the middle of the west edge.

A3
~~

.. image:: images/quad_A3_50.png
   :width: 200

A1 met the bar at global route, but its detailed route converged slowly. A
clean run of ae97517 (runs/make_signoff_7.rst) took 14 iterations and about
2.5 hours to reach 253 violations, the later iterations 10 to 24 minutes
each on one stalled worker. In the routing report of iteration 10, 360 of the
559 violations lay between x 50 and 250 um and y 200 and 350 um, the band just
above the two south files, and 377 of them were met1 shorts and spacing. The
nets were spread over many owners (no one net had more than 24), mostly
the MIMD core's and the registers of PEs 0 and 2 that stand between each
file and its datapath. The route guides tell the same: across the line x =
150 um between y 200 and 350 um, 271 nets had met1 guides and 198 had met3
guides. That is about 95% of the 287 met1 and 209 met3 tracks that global
route may use there. Only met1 and met3 run horizontally in the quad.

The placement shows why. PE 0's file sat in the south-west corner, and its
datapath (ALU at y 311 um, multiplier at y 254 um, centres of their cells)
sat north-east of it. PE 2's file sat beside it, with its datapath east at
y 80 um. So PE 0's operands crossed over PE 2's file into the band, where the
MIMD core also sits.

Three changes that leave the files where A1 put them were tried first, from
A1's clock-tree database in the clean run's folder. None of them acts on that
cause:

- met1 at 45% adjustment in global route instead of 35%. This moved demand
  to met3, and the stage stopped when the antenna repair's reroute overflowed
  met3 (GRT-0232).
- met1 at 50% adjustment over the band only
  (``set_global_routing_region_adjustment``). The first route ended with 3
  units over on met3 (GRT-0116).
- One site of padding on each side of the MIMD core's cells. The global
  placer ignored per-instance padding: its database was byte-identical to
  A1's. The legaliser crashed on it (signal 11 in
  ``PlacementDRC::checkPadding``). A partial placement blockage over the band
  (``create_blockage -max_density``) was counted against PE 0's region by the
  global placer, which then stopped with 182% utilization there (GPL-0301).

A3 therefore stacks the two south files, each a 220 um wide band in line with
its own PE's datapath: PE 2's file from y 2.72 to 103.36 um, PE 0's from
103.36 to 204.0 um. The north keeps A1's columns, because the north had few
violations. Every edge lies on the core's rows and sites. A first try with
A1's unaligned edges stopped in the legaliser's region check (DPL-0008,
cells of PE 3 across x = 222.3 um), and the hook now refuses an edge that is
off the grid. The placed WNS is -0.089 ns. Global route has no overflow in
any route of the stage, and the stage ends at -0.157 ns. Across the same line,
195 nets have met1 guides and 176 have met3 guides. The detailed route at 4
threads then had 20,933, 13,144, 12,689 and 4,531 violations after
iterations 0 to 3, against A1's 21,261, 15,007, 14,135 and 6,122 at 8
threads. The rest of its route is in runs/make_signoff_8.rst.

Decision
~~~~~~~~

A2's first placement stopped in the legaliser's region check (DPL-0008, 35
cells across the unaligned boundaries between its stacked regions), so its
boxes were snapped to rows and sites. A1's boxes are not snapped. A clean run
of 7cb181a, whose hook snapped A1's boxes too, placed the quad differently:
-0.781 ns at global route on ``u_ring/u_up/credits_q[1]`` against A1's
-0.141 ns, and the router crashed in the incremental route of the timing
repair, as in A2::

  [ERROR GRT-0183] Net clknet_0_clk_regs: heap underflow during 3D maze routing.

The hook was put back to A1's boxes (5df897f). The crash is in the flow's
router, and the quad's flow has no guard against it other than a placement
that does not reach it.

A1 met the bar, so the quad first took rD's recipe with A1's regions and
``CORE_UTILIZATION = 50`` (``flow/vpu_quad/config.mk``, 71121dc), and the
floorplan check holds 50 to 55%. Its detailed route then converged too
slowly for a clean run to finish, and A3, the third attempt, replaced A1's
regions (68228f3). A3 meets the bar as well, with better placed timing.
