vpu_quad: a second ECO round, signed off
========================================

Continues quad_route_6.rst, whose quad (build g, with the ECO edit of
1d1e728) read **SIGNOFF OPEN** with one miss: setup -0.065 ns from
``ring_a_in[14]`` into ``g_pe[3].u_pe/result4_q[14]``.

Cause
-----

The miss came out of the ECO round itself: the round repairs on the routed
database's extraction, then resizes, buffers, edits the entry clocks and
reroutes, and nothing looks at the result before sign-off. Its own report was
of the database it started from (setup -0.237 ns, 50 endpoints, all repaired
in its view).

The ECO also read the level's SDC before the routed parasitics, while
sign-off reads the parasitics first. The SDC counts the ring's 8.0 ns input
budget from the mean clock arrival at the port registers (the helper that
sign-off supplies), so the order sets the budgets' reference. Read in
sign-off's order, the ECO's view of the routed quad of quad_route_6.rst gives
setup -0.059 ns at the same endpoint (sign-off: -0.065 ns), hold +0.059 ns at
the fast corner (sign-off: +0.058 ns), and no slew or load miss (sign-off:
none). The same database was not read in the old order, so what the order
alone changed is not measured here.

Changes
-------

- flow/common/eco.tcl reads the parasitics before the SDC, and writes the
  figures of the database it starts from to ``reports/eco_<source>.rpt``.
- ``make quad-eco`` runs two rounds (``quad-eco-round``): the first as
  before, with the clock edit; the second from the first round's database
  (kept as ``5_2_route_eco1.odb``), with its own extraction.
- The second round starts the global router's incremental mode before its
  timing repair (``ECO_START_INCREMENTAL``). Without it the first sizing move
  on a database that an earlier round wrote crashed the session at both
  levels (signal 11 in the router's dirty-net update, from
  ``odb::dbInst::swapMaster``); with it the quad's round ran through. With
  the mode started, a rebuffering move stopped the top's round (RSZ-0074), so
  the second round sizes and swaps pins only (``QUAD_ECO_MOVES2``).

The second round on the quad of quad_route_6.rst
-----------------------------------------------

Run by ``make quad-eco-round`` with the settings that ``make quad-eco`` gives
its second round (four threads), then the finish steps and
``make quad-abstract QUAD_ABSTRACT_SOURCE=6_final``:

- repair: 2 slew and 1 load violations found at the 20% margin and 2 cells
  resized; setup: 2 cells sized up, from -0.059 ns to +0.052 ns in the ECO's
  view; no hold violation;
- 4 new or resized cells, wires of 6 nets taken off; detailed route to 0
  violations; antenna check: 0 nets.

``make signoff-quad SIGNOFF_ARGS=--record`` on it (four threads, 15 minutes):
**SIGNOFF PASS**, 27 checks passed.

- Setup in func: +0.046 ns at ss_100C_1v60 (``ring_b_in[2]`` into
  ``g_pe[3].u_pe/result4_q[2]``), +2.002 ns at tt, +2.751 ns at ff; output
  setup +0.121 ns. Hold +0.058 ns at ff_n40C_1v95.
- Port-register skew 0.203 ns at the slow corner (limit 0.3).
- DRC (236 rules, no marker), LVS (84,671 instances, 34,711 nets, 338
  ports), antenna, routing, parasitics, electrical: pass.
- IR drop: VDD 0.0106%, VSS 0.0081% (limit 1%). Power 15.55 mW (typical
  corner, workload run).
- Figures in runs/signoff.csv: 32,889 cells in synthesis, cell area
  224,862 um2 in a core of 453,247 um2, die 480.6 x 957.3 um.

The first run of that sign-off failed only on the pending row of the ring
input, which no longer failed; the row was removed and the sign-off run again.
These figures are from the quad built by hand through the new round; a
rebuild through ``make signoff`` with these two rounds has not yet run.
