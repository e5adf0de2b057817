Release 1.0: ``make signoff`` and ``make handoff`` from a clean checkout
=======================================================================

The release is commit 5120951, tagged ``v1.0``.

Run
---

- A fresh clone of the repository at 5120951 in a folder of its own under
  ``/var/cache`` (``build/`` empty, made by the run), with ``PDK_ROOT``,
  ``PDK``, ``FLOW_HOME`` and ``PYTHON_EXE`` set as in CI, then ``make
  signoff`` and, after it, ``make handoff`` in the same checkout.
- Threads as the Makefile pins them: 8 for the quad's flow and both
  sign-offs (``NUM_CORES``), 6 for the top's flow (``TOP_CORES``). Other runs
  shared the machine's 15 cores.
- ``make signoff`` started at 00:07:35 UTC and ended at 04:11:46 UTC (wall
  4 h 4 min). The quad's GDS and views were done at 02:27 (detailed
  route 1 h 22 min to 0 violations, its ECO to 0 violations and no antenna
  net), the top's GDS at 03:17 (detailed route 18 min to 0 violations, its
  ECO to 0 violations), then the checks.
- ``make handoff``: 22 s, exit 0: 31 files in ``build/handoff`` listed in
  ``manifest.txt`` with size, SHA-256, make target and commit (5120951, tree
  clean); each level is marked "not signed off: sign-off verdict FAIL", with
  the routed database that sign-off read as the best one.

Verdicts
--------

``vpu_quad``: **SIGNOFF FAIL**, 26 checks passed; failed: electrical; open:
slack.

- Setup in func at ss_100C_1v60 -0.028 ns, ``ring_a_in[11]`` into
  ``g_pe[3].u_pe/result4_q[11]``, 2 of 5,379 endpoints (the pending row of
  the ring input holds it open); hold +0.063 ns at ff_n40C_1v95.
- Electrical (no pending row): 5 pins over the slew limit at ss_100C_1v60,
  worst ``g_pe[0].u_pe/u_alu/_1474_/B`` at 2.152 ns, and 1 pin over its load
  limit, ``split/X`` at 117.3 fF against 81.49 fF. The ECO repairs on the
  extraction of the database before its own changes and reroute, and at
  5120951 it has one round, so nothing reads its result before sign-off.
- DRC (236 rules, no marker), LVS (84,616 instances, 34,712 nets, 338 ports),
  antenna (0 nets), routing, IR (VDD 0.0097%, VSS 0.0080%), power 15.40 mW,
  port-register skew 0.159 ns, gatesim, equiv, rtl, mutants, coverage: pass.
- Figures: 32,889 cells in synthesis, cell area 224,340 um2, die
  480.6 x 957.3 um.

``vpu_top``: **SIGNOFF FAIL**, 25 checks passed; failed: slack, levels,
record; open: antenna, clocks, electrical, goals.

- Setup in func at ss_100C_1v60 +0.038 ns (``scan_in[0]`` into a head lockup
  latch); the pending setup row no longer fails, which sign-off counts as a
  failure until the row goes.
- Hold -0.053 ns at tt_025C_1v80 and ff_n40C_1v95 from ``scan_in[2]`` into
  the head lockup latch of chain 2, 6 endpoints, func and shift (open).
- Electrical (open): 22 pins over the slew limit at ss_100C_1v60 (worst
  ``crossing_166_east14082/A``, 1.797 ns), 1 over its load limit
  (``wire16161/X``, 98.38 fF against 81.49 fF).
- Antenna (open): 62 nets. Clock-pin slew at tt (open): 278 ps against 150
  on 70 of 2,530 pins, worst ``u_line_out.lout_data[5]``.
- Levels: the quad's report says FAIL. Goals: die area 7.30 mm2 against
  6.876 (open); throughput 16 operations per cycle passes.
- Record: 2,682 excepted endpoints against 2,680 recorded in
  ``runs/signoff.csv`` (the figures of the hand-built top of 2b4667c).
- DRC (236 rules, no marker; quads and SRAMs black-boxed), LVS (404,462
  instances, 21,732 nets, 314 ports), faults 11/11, equiv, rtl, gatesim
  24/24, bench 16/16, crossings, routing, parasitics, IR (VDD 0.372%, VSS
  0.333%), power 161.48 mW, mutants, coverage: pass.

Own checks
----------

``make signoff`` runs them after both sign-offs and fails if any does:

- ``flat-timing``: PASS at both corners. Setup / hold: inside each quad
  +0.025 / +0.099 ns, ring hops at least +4.518 / +0.659 ns, quad to top
  +1.539 / +0.569 ns, top to quad +1.228 / +0.474 ns; insertion 5.620 ns at
  the slow corner (limit 6.0); ring-register skew 0.164 ns (limit 0.6).
- ``fourstate``, ``scan-quad`` (4 chains, 200 bits each), ``check-channels``
  (20.24 and 21.95 um) and ``check-ir`` (VDD 0.382%, VSS 0.341% summed): PASS.
- ``scan-top``: FAIL, 957 structural failures, registers traced to no clock.
  ``scan-pins``: FAIL, 6 of 16 quad ``scan_in`` pins with a different
  source. Both checks traced clocks and data through buffers by cell name
  and stopped at the ``clkdlybuf4s`` delay cells that the top's tree puts
  ahead of its early regions; the checks had last passed on the top of
  73d2188, before that tree. The failures are kept here as the release run's
  result. On main the checks go through those cells (tests/scan), and the
  top chain check takes a head lockup latch at the start of a chain, which
  the func-mode scan decision added: ``make scan-pins`` then passes on the
  trial top of top_route_7.rst, and ``make scan-top`` passes (8 chains, 200 bits through each, chains of 71 to
  1,769 flops).

What the release is
-------------------

Neither level reads SIGNOFF PASS, so ``signoff run --release`` was not run,
and the release goes out from the routed databases of this run, which are
not signed off. Every item of ``signoff/pending`` at 5120951 stays open with
its figure in the README's release notes.

The quad of this run differs from the quad of quad_route_6.rst that the
pending rows name (the ECO started at -0.618 ns here, at -0.237 ns there):
the flow was run on 8 threads here and on 6 there.

After the release, a second ECO round with its own extraction signs the quad
off (quad_route_7.rst) and takes the top's setup, hold and clock slew
further (top_route_7.rst); those are on main, not in 1.0.
