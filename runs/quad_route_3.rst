vpu_quad: first detailed route to zero violations, sign-off, and the ECO
=========================================================================

The database of quad_route_2.rst stalled at 62, then 28 violations, in a
spot of PE 0's register file and on gated entry clocks with the tree's
double-width rule. This run places at density 0.55 (commit abbf759) and takes
the non-default rules off before detailed routing
(flow/vpu_quad/detail_route.tcl, 5c4b7b7). It started from the global-route
database built with those settings (+0.071 ns setup at global route), on 8
threads.

Detailed routing
----------------

Violations after each pass (log 5_2_route.log):

.. list-table::
   :header-rows: 1

   * - Passes
     - Violations
   * - 0 to 4
     - 27,254, 19,055, 18,177, 5,724, 1,860
   * - 5 to 9
     - 538, 223, 95, 46, 41
   * - 10 to 16
     - 31, 8, 8, 2, 2, 2, 0

The first route took 4,849 s. The antenna check then found 32 nets over the
limit; 34 diodes and a second route (1,209, 338, 228, 77, 0) and one more net
(1 diode; 44, 2, 1, 1, 0) left none. The whole step took 1 h 39 min.

After fill, the finish step's own report (flow/vpu_quad/final.tcl, a fresh
extraction per corner) read -0.838 ns setup at ss_100C_1v60 and +0.062 ns
hold at ff_n40C_1v95, with 31 pins over their slew limit and 5 over their
load limit, most of them on diodes of the antenna repair and the drivers
behind them. Cells: 40,793 instances (5,984 taps, 785 diodes), 236,447
um\ :sup:`2`, 52.2% of the core.

Sign-off of this database
-------------------------

``make signoff-quad`` (signoff 1.6d, whole run, 16 minutes on 8 threads)
ended SIGNOFF FAIL with 23 checks passed. Passed: lock, design, size, bench,
grid, placement, coverage, crossings, equiv, antenna, parasitics, corners,
exceptions, constrained, clocks, sdc, routing, rtl, power (15.92 mW), ir,
mutants, lvs and drc. Failed:

- structure: ``ctl_circuit[3:2]`` and ``scan_mode`` are unread. Both are in
  the plan's port list (two RING_CIRCUIT bits a quad that have no function,
  and the scan ports declared in the quad's RTL); they are now listed under
  [[allow]] in signoff/vpu_quad.toml with their reasons.
- gatesim: every run of the bench on the synthesized netlist failed at the
  first clock edge, ``ready or valid high in core reset``, under random and
  all-ones initial values (seed 2 passed). The bench holds ``rst_n`` low from
  time 0, so no falling edge ever triggers the asynchronous resets and the
  registers keep their power-up values until the first clock edge, where the
  bench already checked them. The RTL bench passed only because it starts
  from zeros. The bench's check now starts at the second edge of the
  power-up reset (and stays at the first edge of every later reset); the
  design is unchanged.
- slack: -0.852 ns setup in func at the slow corner (``quad_id[1]`` to
  ``g_pe[2].u_pe/operand_a[6]``, 92 endpoints), and -0.242 ns from
  ``quad_id[0]`` to ``ring_a_out[11]``.
- electrical: 40 pins over slew and 9 over load at the slow corner, in both
  modes.
- record: runs/signoff.csv had no row yet.

The ECO
-------

flow/common/eco.tcl (``make quad-eco``) repairs the routed database with the
routed wires' parasitics: repair_design with 20% margins, repair_timing with
the flow's 0.05 ns margins, legalisation of only the changed cells, new
guides for the nets whose pins changed, and detailed routing. Three tool
problems were met on the way, each now handled in the script:

- Extraction in the same session rewrote the routed wires, and the detailed
  router then stopped on them (DRT-1010, non-orthogonal wire, on nets the
  ECO did not touch). Extraction now runs in a session of its own
  (flow/common/eco_extract.tcl).
- A new session holds no global routes, so the incremental global route
  routed nothing; with the routed run's guides read back it routed the
  changed nets, but the detailed router stopped on their guides with an
  assertion in ``GuideProcessor::genGuides``. Each changed net now gets one
  guide on every routing layer over its pins' bounding box, on whole
  global-route cells.
- The repair swapped the pins of one cell, which changes neither its master
  nor its place; the script first missed that net's old wires. Pin-to-net
  connections are now compared too.

Repair before routing: 50 + 44 cells resized, 2 buffers, one pin swap;
slack in the flow's view (scan enable free) from -0.814 to +0.054 ns, no
hold violations; wires of 265 nets taken off and routed again.

The ECO's detailed route took the 265 nets from 3,071 violations to none in
its passes, and its antenna check then found 2 nets over the limit (the
script does not repair antennas yet). The script as run lacked a
``global_connect``, so the finish step's power check found the new and
resized cells' supply pins unconnected; after a one-off ``global_connect``
on the database (now part of the script) the same check (PSM-0069, VDD)
still failed, for cells and fillers in the westmost 8 um of many rows, while
the database's special wiring was shape for shape the one before the ECO.
The script had also released the 5,984 tap cells from LOCKED to PLACED along
with the cells it had locked for legalisation; it now releases only its own,
but locking the taps again on this database did not clear the power check.
The check already fails on the database written before the ECO's detailed
route (5_2_route_eco_placed.odb), where it reports whole met1 rails as
unconnected (PSM-0038) in two bands of rows, y 272 to 283 um and 625 to 658
um; legalisation alone, reading the SPEF, or global_connect on the database
before the ECO leave the check passing. A copy of the script with the
check after each step passed after repair_design and repair_timing and
failed first after the legalisation of the changed cells (95 cells, at most
19.5 um moved), so the moved cells are the suspects; why a moved cell
disconnects whole rails in the grid check is not found yet. The quad of this pass is therefore the database
before the ECO, and its setup, slew and load misses stand in signoff/pending.

Sign-off after the fixes
------------------------

``signoff run`` on the same database with the [[allow]] entries and the
bench fix (commit 1e0236c): SIGNOFF FAIL, 25 checks passed, among them
gatesim (24 of 24), structure, equiv, rtl, crossings, lvs, drc (236 KLayout
rules, no marker), antenna, routing, clocks, sdc, constrained, exceptions,
power (15.92 mW in the workload run at the typical corner) and ir (0.013% on
VDD, 0.009% on VSS, fed at the block's met4 pins). Failed: slack and
electrical as above, and record, which had no row in runs/signoff.csv before
this pass. ``make signoff-quad SIGNOFF_ARGS=--record``, started at 1e0236c as well,
repeated the run with the same results and wrote runs/signoff.csv: SIGNOFF FAIL, 25 passed, slack and
electrical failed, record not compared.

Figures from that run: 32,889 cells in synthesis, cell area 228,960
um\ :sup:`2`, 1.31 m of wire, hold +0.062 ns at ff_n40C_1v95, 11,218 timed
endpoints, four exceptions.

With the pending rows for slack and electrical in signoff/pending,
``make signoff-quad`` at 7cc34fd read **SIGNOFF OPEN**: 26 checks passed
(record among them, within 2% of runs/signoff.csv), open: slack and
electrical.
