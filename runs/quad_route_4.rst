vpu_quad: ECO on the routed database
====================================

The routed quad of quad_route_3.rst missed setup by 0.852 ns and had 40 slew
and 9 load misses at sign-off. Its ECO (flow/common/eco.tcl) had repaired
them in the flow's view, but the finish step's power check then failed
(PSM-0069). This record finds the cause, repairs the quad, and signs it off
again. All ECO runs start from the same routed database (5_2_route of
quad_route_3.rst) and run on four threads or fewer.

The power check failure
-----------------------

The power check was repeated on the database that the ECO writes before its
detailed route (5_2_route_eco_placed.odb): it fails there in about a minute
(1,001 unconnected shapes on VDD), and passes on the database before the ECO.
Of the 6,079 instances that differ between the two, 5,984 are tap cells that
only changed from LOCKED to PLACED (setting them back changes nothing) and 95
are new, resized or moved cells. Putting groups of those back to their
earlier master and place found the one that matters: ``u_ring/place3188``, a
buf_6 that the repair had swapped for sky130_fd_sc_hd__probec_p_8. That is a
probe cell with metal on every layer, which the platform lists as dont-use;
the stock steps set that list themselves, but the ECO, which loads the design
with the flow's load_design, did not. With ``set_dont_use`` of the
platform's list in the ECO (commit 0994b13) the finish step's check passes:
"All shapes on net VDD are connected", and the same for VSS.

ECO runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Repair
     - ECO's own view
     - Rerouted
     - Sign-off (func, ss_100C_1v60)
   * - e2: the flow's 0.05 ns margin, every move (0994b13)
     - 50 cells resized and 2 buffers for slews and loads; 44 resized and
       one pin swap for setup
     - +0.054 ns setup, no hold miss
     - 265 nets to 0 violations; one antenna round, 2 diodes, then none
     - setup -0.277 ns (2 endpoints, ``quad_id[0]`` to
       ``g_pe[2].u_pe/operand_a[6]``); output setup met; no slew or load
       miss; hold +0.062 ns
   * - e3: 0.4 ns margin, every move but cloning
     - 125 resized, 5 buffers (load splits on ``core_mode``)
     - +0.300 ns
     - 521 nets to 0; 7 antenna nets repaired
     - setup -0.035 ns (2 endpoints, ``core_mode`` into an operand
       register); output setup -0.451 ns (10 ring outputs, 3.452 ns in all)
       behind the split buffers; no slew or load miss
   * - e4: 0.4 ns margin, sizing and pin swaps only
     - 140 resized
     - +0.267 ns (9 endpoints under the margin)
     - stopped after about 45 minutes with 21 violations left in the
       router's stubborn passes
     - not run

The first e3 attempt also cloned four gates; the detailed router then
stopped on a guide of ``core_mode`` that led to loads the net no longer had
(DRT-0218). The ECO now skips gate cloning, and gives every net that gained
or lost pins new guides along a spanning tree of its pins (dddaacc).

e2 is the quad of this pass: it has the better worst slack and total, and
its ECO used the flow's own margin and moves, which is what the committed
``make quad-eco`` runs (``QUAD_ECO_SETUP_MARGIN`` 0.05, no move list). The
database was made at 0994b13; the guide and cloning changes came after it,
so a rebuild from the current commit gives a database that differs in the
routing of the two nets that repair_design split.

The ECO's view and sign-off disagree by about 0.3 ns on the ``quad_id``
paths: the ECO reads its own extraction of the routed wires and estimates
the nets it changed, and the input budget counts from the mean clock arrival,
which the two tools find at different registers. The remaining miss runs from
the ``quad_id`` strap through the ring-wrap decode into the register file's
read select. ``quad_id`` is tied at the top and never switches, but the
project has no proof or assertion for an exception on it, so the miss stays
in ``signoff/pending``.

Sign-off of e2
--------------

``make signoff-quad SIGNOFF_ARGS=--record`` on e2 (started at dddaacc,
signoff 1.6d, 18.5 minutes on six threads): **SIGNOFF OPEN**, 26 checks
passed, open: slack (the pending row above). It wrote the quad's row of
runs/signoff.csv again, since setup had moved from -0.852 ns beyond the
record's tolerance (the run before it, without ``--record``, failed record
for that reason alone, with the same figures).

- slack: setup -0.277 ns in func at ss_100C_1v60, 2 of 5,379 endpoints
  (0.279 ns in all); output setup met; hold +0.062 ns at ff_n40C_1v95 and
  +0.373 ns at ss_100C_1v60; shift meets setup and hold at every corner
  (setup +27.48 ns at the slow corner).
- electrical: passes (the 40 slew and 9 load misses are repaired).
- drc (no marker), lvs, antenna, routing, grid, ir (0.0134% on VDD,
  0.24 mV, fed at the block's met4 pins), power 15.93 mW (workload at the
  typical corner), gatesim 24 of 24, equiv, rtl, bench, coverage (100% of
  lines and branches), mutants (100%, control 90%; survivors 100 and 110 as
  before), crossings, clocks (latency 3.51 ns, skew 0.342 ns, port skew
  0.168 ns, clock slew 131.5 ps), sdc, constrained, exceptions, corners,
  parasitics, placement, structure, size, design, lock.
- Figures: 34,813 placed cells, cell area 229,254 um2, 52.2% utilisation,
  1.31 m of wire, 247,751 vias, 11,218 timed endpoints.

The previous pending rows for output setup, slew and load were removed: the
run found nothing under them.
