vpu_top: first detailed route
=============================

The top of top_route_2.rst (scan, plain cross, placement density 0.35) had
global-routed with 1,337 units of overflow after thirty congestion
iterations, and its stock repair after global routing then rerouted single
threaded for over an hour. These runs change only the routing steps and the
repair margins (commit 67df93e), and restart from the resize step of the
same placement (six threads, views of the quad of quad_route_2.rst written
from its global-route database).

Changes
-------

- Resizing at placement over-fixes slews and loads by 20%
  (``SLEW_MARGIN``, ``CAP_MARGIN``): it found 540 slew and 235 load
  violations and inserted 1,158 buffers, against 476 that the repair after
  global routing had added in the earlier run.
- Ten congestion iterations in place of thirty: the earlier run had its
  least overflow after ten (878) and ended at 1,337.
- The stock step's incremental calls now pass ``-allow_congestion`` as well
  (flow/vpu_top/route.tcl). Without it the call after power recovery stopped
  the step on the overflow that the first call had been allowed to leave
  (GRT-0116), after 12 minutes.
- ``SKIP_INCREMENTAL_REPAIR``: no repair after global routing; what is left is
  for the ECO on the routed database.
- Antennas: the stock repair after global routing inserted 3,509 diodes and
  then rerouted them incrementally for over 40 minutes without ending, so that
  run was stopped. ``SKIP_ANTENNA_REPAIR`` leaves them to the repair after
  detailed routing (two rounds, ``MAX_REPAIR_ANTENNAS_ITER_DRT``).

Global route
------------

1,068 units of overflow after ten iterations (met1 127, met2 445, met3 222,
met4 274), 4.92 m of wire, 17,957 nets, in 14.7 minutes for the whole step.
The router wrote no congestion map for the picture in this run (GUI-0072,
the map is filled only by the iterations' own reports).

Detailed route
--------------

Violations after each pass (six threads):

.. list-table::
   :header-rows: 1

   * - Passes
     - Violations
   * - 0 to 4
     - 14,158, 5,136, 4,626, 1,851, 1,458
   * - 5 to 9
     - 1,346, 1,213, 1,142, 1,011, 887
   * - 10 to 14
     - 515, 433, 298, 208, 141
   * - 15 to 19
     - 141, 402, 42, 1, 1
   * - 20 to 24
     - 1, 1, 1, 1, 0

The first route took 8,994 s (2 h 30 min). The global route's overflow was
absorbed by the detailed router; most of the time went into passes 0 to 16,
at 4 to 10 minutes each over the whole die.

A second run with the same inputs and ``DETAILED_ROUTE_END_ITERATION`` 12 was
started as a fallback; it gave the same counts pass for pass (the runs repeat
exactly at a fixed thread count) and was stopped once the first had reached
one violation.

Antennas after detailed routing: 1,353 nets over the limit, and 3,904 diodes
in the first round of the repair. The router's next run, which routes the
diodes in, started from 36,580 violations (12,059 and 10,665 after passes 1
and 2): the diodes displaced much of the finished routing. At the pace of the
first route that would have needed about two more hours and then a second
round, so the run was stopped. The top therefore has no routed database from
this pass; the stock step writes 5_2_route.odb only after its antenna
rounds.

Timing was not measured on the routed wires, since no database was written;
the flow's report at global route (its own SDC mode, with scan enable free,
global-route parasitics and no repair) read -1.64 ns, with 704 slew and 11
load violations, which the ECO stage was to take.

Next
----

- Detailed routing without the stock antenna rounds
  (``SKIP_ANTENNA_REPAIR_POST_DRT``), so that the routed database is written,
  and the antennas repaired in the ECO stage with a bounded reroute; or fewer
  antenna nets from the start: most are long channel nets, which repeaters
  (a maximum wire length in the placement repair) shorten below the ratio.
- Then the ECO (slew, load and timing on the routed wires), GDS, and the
  whole sign-off run.
