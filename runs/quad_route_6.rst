vpu_quad: register files relieved, detailed route converged
===========================================================

Continues quad_route_5.rst, whose detailed route stalled at about 250
violations, all but a few of them met1 shorts and spacing in two spots: PE 1's
register file (x 255 to 300 um, y 835 to 885 um) and PE 2's (x 435 to 475 um,
y 880 to 955 um). Both builds below start from the floorplan and pin
placement of that rebuild (the same ``3_2_place_iop`` database), so the pins
that the top was built against do not move.

Cause
-----

A count of cell area in those two windows of the global-route database of
quad_route_5.rst gave 98% in both. Two causes add up there:

- The clock tree puts three clkbuf_16 on every gated entry clock of a
  register file (a root buffer and two sink buffers for 16 registers; the
  tree's log stops splitting at 15 sinks). That is 192 clkbuf_16 in the quad,
  25 um2 each; the two windows held 18 and 13 of them.
- The placer's routability mode inflated cells by 82% and raised its own
  target density from 0.55 to 1.0 to make room (``GPL-0079 New target
  density: 1.0045623``), so the register files, whose read multiplexers are
  tightly connected, packed to 76% and 87% in those windows before the tree.

Changes (342fa29)
-----------------

- flow/vpu_quad/cts.tcl: after the tree, a root buffer of an entry clock
  becomes a clkbuf_2 (it drives two buffers) and a sink buffer a clkbuf_8
  (eight registers): 64 and 128 cells. Each keeps its origin, and the smaller
  cell fits in the larger one's sites.
- flow/vpu_quad/config.mk: ``GLOBAL_PLACEMENT_ARGS = -routability_max_density
  0.70``. The placer's target then stopped at 0.73, with 34% inflation.

Judged at the clock tree and at global route (cell area in 20 um windows of
the whole core, 1,152 windows):

.. list-table::
   :header-rows: 1

   * - Build
     - Windows over 72% / 80% / 90%, after the tree
     - The two stall windows, after the tree
     - Global route
     - Setup / hold after the tree (flow's view)
   * - quad_route_5.rst
     - 199 / 130 / 65
     - 98% / 98% (after global route)
     - 0 overflow, met1 59.6%
     - +0.047 / +0.050 ns
   * - entry-clock buffers only (build f)
     - 190 / 109 / 48
     - 87% / 92%
     - 0 overflow, 55.2% of all tracks
     - +0.07 / +0.05 ns
   * - both changes (build g)
     - 93 / 38 / 12
     - 67% / 76%
     - 0 overflow, 53.5% of all tracks
     - +0.11 / +0.05 ns

The worst register clock-pin slew at tt_025C_1v80 with placement parasitics
went from 0.092 to 0.116 ns with the smaller entry-clock buffers (the
specification's limit is 150 ps).

Detailed route
--------------

Both builds were routed side by side (eight and six threads). Violations after
each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - quad_route_5.rst
     - 27,935
     - 21,182
     - 19,517
     - 6,068
     - 1,830
     - 1,014
     - 843
     - 469
     - 458
   * - build f
     - 28,339
     - 20,586
     - 19,803
     - 6,161
     - 2,133
     - 1,078
     - 726
     - 520
     - 444
   * - build g
     - 25,537
     - 18,209
     - 16,913
     - 4,597
     - 859
     - 335
     - 155
     - 64
     - 7

Build g reached 0 violations after 17 passes; build f was stopped at pass 8.
The flow's antenna repair after detailed routing then added diodes and
rerouted (682, 190, 90 violations in its first passes).

Finish and a first sign-off
---------------------------

``make quad-final`` (the ECO of flow/common/eco.tcl, then the flow's finish)
on build g, six threads. The routed database's own extraction read -0.237 ns
setup at ss_100C_1v60 and +0.053 ns hold at ff_n40C_1v95 before the ECO. The
ECO repaired 54 slew and 6 load violations (47 cells resized, 5 buffers) and
took setup to -0.008 ns in its own view (11 cells sized up; the last endpoint,
``ring_a_out[2]``, did not move), changed 63 cells and rerouted 248 nets to
0 violations and 0 antenna nets. The finish wrote the GDS, and ``make
quad-abstract QUAD_ABSTRACT_SOURCE=6_final`` the LEF and three Liberty views;
the LEF's pins are those of the clock-tree views that the top was built
against (same checksum of its PIN and RECT lines).

``make signoff-quad SIGNOFF_ARGS=--record`` on that database: **SIGNOFF
FAIL**, with every check passing but two:

- slack: setup in func at ss_100C_1v60 -0.117 ns, ``ring_a_in[14]`` into
  ``g_pe[3].u_pe/result4_q[14]``, 3 of 5,379 endpoints (TNS -0.176 ns). The
  ring's 8.0 ns input budget counts from the mean arrival of the port
  registers, which sign-off took at 3.621 ns, while the capturing register's
  clock arrived at 3.212 ns.
- clocks: port-register skew in func at ss_100C_1v60 0.316 ns against 0.3 ns,
  14 of 1,799 port registers over, the latest
  ``g_pe[1].u_pe/u_register_file/g_entry[12].value[3]`` at 3.764 ns against a
  mean of 3.448 ns.

Both come from the register files' entry clocks, whose subtrees became slower
with the smaller buffers: gate 0.25 ns, clkbuf_2 0.30 ns and clkbuf_8 0.36 ns
at the slow corner. Hold (+0.053 ns at ff_n40C_1v95), shift, electrical (no
slew, load or fanout miss), antenna, routing, DRC, LVS (9 of 9), IR, power,
gatesim (24 of 24), equiv, rtl, structure and the rest passed.

The ECO therefore gets an edit of its own before its repair
(flow/vpu_quad/eco_clock.tcl, ``ECO_EDIT_TCL``): the 64 entry-clock root
buffers are removed and the 64 entry gates taken up to sdlclkp_2, which then
drive their two sink buffers directly.

The quad with the edit
----------------------

``make quad-final`` with the edit (commit 1d1e728, eight threads): the ECO
removed the 64 root buffers, took the 64 gates to sdlclkp_2, repaired 54 slew
and 6 load violations and sized 11 cells for setup, changed 128 cells and
rerouted 533 nets to 0 violations; its first antenna round left no net over
the ratio. ``make quad-abstract QUAD_ABSTRACT_SOURCE=6_final`` wrote the
views again (same pins). ``make signoff-quad SIGNOFF_ARGS=--record``, eight
threads, about seven minutes: **SIGNOFF OPEN**, 26 checks passed, open:
slack only.

- setup in func at ss_100C_1v60: -0.065 ns, 1 of 5,379 endpoints, the same
  ``ring_a_in[14]`` into ``g_pe[3].u_pe/result4_q[14]``. The input delay now
  counts from 3.547 ns (an entry-clock register at the mean), the capture
  register's clock arrives at 3.213 ns, and the path through the ring's
  input logic (``u_ring/_0761_`` to ``_0813_``) and the PE's result
  multiplexer takes 3.22 ns from the port. The ring's 8.0 ns budget is the
  specification's and does not move.
- clocks: pass (port-register skew within 0.3 ns).
- Hold +0.058 ns (ff_n40C_1v95), shift met, electrical without a miss,
  antenna, routing, DRC (no marker), LVS (9 of 9), IR, power 15.55 mW,
  gatesim 24 of 24, equiv, rtl, structure, mutants, coverage: pass.
- Figures (runs/signoff.csv): 32,889 cells in synthesis, cell area
  224,850 um2 in a core of 453,247 um2 (49.6%), die 480.6 x 957.3 um.

The routed picture drawn from this database by ``make quad-image`` was
taken out of ``doc/images`` later, since met4 hid the placement.
