Second ``make signoff`` from a clean checkout
=============================================

Run
---

- A fresh clone of commit 93dbd65 in a folder of its own under
  ``/var/cache`` (``build/`` empty), with ``PDK_ROOT``, ``PDK``,
  ``FLOW_HOME`` and ``PYTHON_EXE`` set as in CI and an empty ``HOME``, then
  ``make signoff``. Threads as the Makefile pins them: 8 for the quad's flow
  and both sign-offs, 6 for the top's flow. A CI run shared the machine for
  its first nine minutes.
- ``make signoff`` ran from 11:59:56 to 13:43:57 UTC on 2026-12-22 (1 h
  44 min), exit 2, because the top's sign-off did not pass; every own check
  after it ran and passed.
- It is the first rebuild of both levels through the ECO rounds as ``make``
  runs them: the quad's two rounds (``make quad-eco``) and the top's two
  rounds (``make vpu_top-eco``: the clock-split and lockup edit with every
  repair move, then sizing and pin swaps on the first round's extraction).
  The top took 25 minutes from synthesis to its GDS (detailed route 8 min,
  ECO rounds 4 and 3 min).

Verdicts
--------

``vpu_quad``: **SIGNOFF PASS**, 28 checks passed (slack, clocks,
electrical, antenna, drc, lvs, ir, power, gatesim 24/24, equiv, rtl,
mutants, coverage and record among them).

- Setup +0.069 ns in func at ss_100C_1v60, hold +0.063 ns; 11,218 timed
  endpoints; no slew, load or fanout miss; antenna 0 nets.
- Power 15.40 mW; 32,889 cells in synthesis, cell area 224,390 um2, die
  460,080 um2 (480.6 x 957.3 um).
- IR drop (own sum): VDD 0.010%, VSS 0.008%.

``vpu_top``: **SIGNOFF FAIL**, 28 checks passed; failed: slack, electrical;
open: antenna, goals.

- Both failures are pending rows under which nothing failed any more:
  setup is +0.079 ns in func at ss_100C_1v60 (the row held -0.031 ns) and no
  pin is over its load limit (the row held one). Sign-off asks for such rows
  to be removed; they are removed in the commit that adds this record. A
  second whole ``signoff run`` of the top on the same databases with that
  pending list (10 threads, 17:08 to about 17:35 UTC) reads **SIGNOFF
  OPEN**: 29 checks passed; open: antenna, electrical, goals.
- Hold +0.051 ns; 17,148 timed endpoints; clock-pin slew 119 ps at tt
  (limit 150).
- Electrical (open): 14 pins on 7 nets over the 0.75 ns slew limit at
  ss_100C_1v60, worst ``ANTENNA_2/DIODE`` and ``wire14918/A`` at 1.012 ns
  (77 in the trial E7 of top_route_7.rst, 22 at release 1.0).
- Antenna (open): 64 nets, worst ``_1746_`` on met3 at ``_8567_/A1``
  (915.9 against 400).
- Goals: die area 7,297,471 um2 against at most 6,876,000 (open);
  throughput 16 operations per cycle passes.
- DRC (no marker), LVS 11/11, levels (the quad passes), faults 11/11,
  equiv, rtl, gatesim 24/24, bench 16/16, crossings, clocks, routing, IR,
  power 162.26 mW, mutants, coverage, record: pass.

Own checks (all pass)
---------------------

- ``flat-timing``, setup at ss_100C_1v60 / hold at ff_n40C_1v95: inside each
  quad +0.069 / +0.099 ns, ring hops at least +4.719 / +0.652 ns, quad to
  top +1.781 / +0.645 ns, top to quad +2.229 / +0.350 ns; insertion at most
  5.450 ns (limit 6.0); ring-register skew 0.163 ns (limit 0.6);
  ``quad_id`` pins carry no timed path.
- ``fourstate`` (61 samples of 10 control outputs), ``scan-quad`` (4
  chains), ``scan-top`` (8 chains, 200 bits each), ``scan-pins`` (16 quad
  ``scan_in`` pins), ``check-channels`` (20.24 and 21.95 um), ``check-ir``
  (VDD 0.010% + 0.374% = 0.383%, VSS 0.008% + 0.335% = 0.343%).

Reading the slew misses
-----------------------

The seven nets, from the routed database and its DEF:

- ``net10095``, ``net10081`` (buf_12 drivers) and ``net15846`` (buf_16):
  repeaters between the line units below the south-east SRAM and the south
  strip. Their pins are about 0.7 mm apart, but the SRAM ``u_sram_1_1``
  stands between them, and the routes run west round it, 1.6 to 1.8 mm
  (``net10095``: 955 um met1, 705 um met2, 56 um met3).
- ``net16263``: ``wire16264``, a clkbuf_1 that the second round's slew
  repair inserted on its placement estimate, driving 245 um.
- ``u_sram_0_0.read_clk``, ``u_sram_2_1.read_clk``, ``u_sram_3_1.read_clk``:
  each SRAM read clock gate (sdlclkp_4, the largest of the library) drives
  1.0 to 1.1 mm of met3 and met4 to its trunk buffer beside the SRAM.

The ECO's repair does not take them: the largest drivers cannot be sized
up, it buffers a net on its placement estimate, which these routes exceed
by more than twice, and it leaves clock nets alone; the first round's
clock-split edit takes only nets driven by clock buffers into register
clock pins.

Trial: a repeater half-way along the global route
-------------------------------------------------

``flow/vpu_top/eco_slew.tcl`` (an ECO edit, not in ``make``) puts a buffer
(clkbuf_8 on clock nets) at the guide cell of each net with a load over
0.68 ns and its worst load at least 300 um from its driver, balanced
between driver and worst load and outside the macros. As a third ECO round
(``make vpu_top-eco-round TOP_ECO_SOURCE=5_2_route_eco2
TOP_ECO_EDIT=flow/vpu_top/eco_slew.tcl TOP_ECO_MOVES=sizeup,swap
TOP_ECO_START_INCREMENTAL=1``) on the database of this run: its view read
14 slew misses as sign-off did; the edit put 10 repeaters on 10 of 14
nets over 0.68 ns (four shorter nets left to the repair), the repair
resized one cell and added three hold buffers. The detailed route of the
28 changed nets went from 462 violations to 50 in five passes, held at 50
for two, and reached 0 after nine; the antenna check of the round counted
65 nets (one more than sign-off on the database before it). The round ran
16:33 to 16:42 UTC (six threads). Its database has not been through the
finish steps or sign-off, so it has no slew figure yet, and the edit is not
in ``make``.
