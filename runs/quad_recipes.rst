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
