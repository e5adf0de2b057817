# Owatonna-VPU

Owatonna-VPU is the vision processor array of an automotive rear-camera chip:
16 processing elements (PEs) that execute one 64-bit SIMD operation per cycle
on a strip of image columns each, and that fold into four RV32I cores, one per
quad, on a broadcast START. A two-stage ring carries neighbour pixels in SIMD
mode and messages in MIMD mode, and a line-transfer unit moves camera lines
between the chip's 64-bit line bus and eight 512x32 SRAMs. It is built in
sky130 (sky130hd cells) at 81 MHz as two levels: the hardened quad partition
`vpu_quad`, placed four times, and the top level `vpu_top`.

![Routed quad](doc/images/vpu_quad_routed.png)

The signed-off quad partition, 480.6 x 957.3 um, routed and through both ECO
rounds (the clean `make signoff` of 240e866, `runs/make_signoff_3.rst`, drawn
by `make quad-image`): met1 blue, met2 red, met3 green, met4 ochre with the
vertical power straps; memory, broadcast, control and scan pins on the west
edge, ring A north, ring B east, the clock at the north-east corner.

![Routed top level](doc/images/vpu_top_routed.png)

The top level after its six ECO rounds (the clean `make signoff` of a4150d9,
`runs/make_signoff_6.rst`, the flow's final report picture scaled by `make
vpu_top-routed-image`): SRAM columns at the
west and east edges, the logic channels with their vertical buses beside the
four quads, the plain cross with the clock trunk, and the south strip with
the front end and the line output registers in its east corner. The placed top
of the same floorplan and its global-route congestion are in
`doc/images/vpu_top_rebuilt_placed.png` and
`doc/images/vpu_top_rebuilt_congestion.png` (T4 of `runs/top_route_5.rst`).

The specification is `doc/plan.rst` (design, floorplan, clocking, die outline)
with `doc/interface.rst` (ports, operation encoding, register map, resets); the
review findings and their tests are in `doc/design_review.rst`, and every run
that decided something is recorded under `runs/`.

## Release 1.0

Tag `v1.0` is commit 5120951. From a clean clone of that commit, `make
signoff` and then `make handoff` ran on this machine (`runs/release_1_0.rst`,
8 threads for the quad's flow and both sign-offs, 6 for the top's flow;
`make signoff` took 4 h 4 min). **Neither level is signed off**, so the
release goes out from the routed databases of that run, not from signed-off
ones, and `signoff run --release` was not run.

| Level | Verdict of the release run | What keeps it from SIGNOFF PASS |
|---|---|---|
| `vpu_quad` | **SIGNOFF FAIL**, 26 checks pass (drc, lvs, antenna, ir, power 15.40 mW among them) | electrical: 5 slew pins at 2.152 ns in PE 0's ALU and one load pin at 117.3 fF, both after the ECO; setup -0.028 ns on a ring input (open) |
| `vpu_top` | **SIGNOFF FAIL**, 25 checks pass (drc, lvs 11/11, faults 11/11, equiv, rtl, gatesim 24/24, ir, power 161.5 mW among them); setup +0.038 ns | hold -0.053 ns (tt and ff) from `scan_in[2]` into a head lockup latch; 22 slew and 1 load pins; 62 antenna nets; clock-pin slew 278 ps at tt on 70 pins; the die-area goal; levels (the quad fails); and two failures of bookkeeping: the pending setup row no longer fails, and one recorded figure moved (2,682 excepted endpoints against 2,680) |

Own checks of the release run: flat timing pass at both corners (inside each quad +0.025 / +0.099 ns, ring hops at least +4.518 / +0.659 ns, quad to top +1.539 / +0.569 ns, top to quad +1.228 / +0.474 ns, insertion 5.620 ns, ring skew 0.164 ns), four-state, quad scan shift, channels and IR sum (0.382% / 0.341%) pass; `scan-top` (957 registers traced to no clock) and `scan-pins` (6 of 16 quad `scan_in` sources differ) fail, both because the checks did not trace through the clock tree's `clkdlybuf4s` delay cells, which the rebuilt top introduced (fixed on main since; see below). Hand-off set: 31 files in `build/handoff` with `manifest.txt` (size, SHA-256, make target, commit), each level marked not signed off.

Release notes: what is delivered is the RTL, bench, constraints, flow and
checks of 5120951, and the databases, GDS, netlists, SPEF, quad abstract and
Liberty views, constraint sets and flat timing reports that `make signoff`
and `make handoff` build from them. Every item of `signoff/pending` at
5120951 is open at the release: the quad's ring-input setup, the top's setup,
hold into the scan lockup latches, slew and load misses, antenna nets and
clock-pin slew at tt, the die-area goal (7.30 against 6.876 mm2), the quad's
50% start (built at 42%) and its size (32,889 cells against about 16,000),
and three review findings of the line-claim timing (DR-29, DR-30, DR-33).
Their figures at the release run are in the table above and in
`runs/release_1_0.rst`.

## Status on main since 1.0

Figures come from the runs named beside them, at the commit given. Timing is
at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) with 5% derates and 0.37 ns
setup uncertainty. Figures that involve the SRAM's arcs rest on its
typical-only view and are estimates. The RTL was frozen at commit 6659474,
and each change since is listed with its reason in `runs/rtl_freeze.rst`
(the latest: the line claims by count, with three input and four output row
buffers, 587558d, and the input beat register, 246ef2c, which fix review
findings DR-29, DR-30 and DR-33).

**Clean rebuild of the present RTL and flow** (`runs/make_signoff_6.rst`):
`make signoff SIGNOFF_ARGS=--record` on a fresh clone with an empty build
folder, CI's environment and an empty `HOME`. The quad was built at 50712e9,
and make did not repeat it after the pull. The top was built from synthesis
at d70384b, and every one of its ECO rounds ran at a4150d9; the commits
between change only the top's ECO scripts.

- The quad reads **SIGNOFF PASS**, 27 passed, with the figures below.
- The top reads **SIGNOFF OPEN**, 30 passed. Only goals, the die area in
  `signoff/pending`, is open.
- Top setup is +0.017 ns (func, ss_100C_1v60), hold +0.049 ns
  (ff_n40C_1v95) and shift setup +3.154 ns, with TNS 0 in every mode and
  corner.
- No slew, load or antenna pin of the top is over its limit, and its
  clock-pin slew is 146.88 ps at tt.
- Routing has 0 violations and LVS passes 11/11, with no fault at either
  macro's edge. DRC, IR (0.380% / 0.342%), faults 11/11, gatesim 24/24 and
  bench 16/16 pass.
- The top has 12,796 cells in synthesis and 23,189 placed, draws 166.40 mW,
  and its die is 3,088.38 x 2,362.88 um.
- `make signoff` printed `every step passed`:
  - flat timing: inside each quad +0.069 / +0.099 ns, ring hops at least
    +4.719 / +0.653 ns, quad to top +1.322 / +0.650 ns, top to quad +2.032 /
    +0.333 ns, insertion 5.497 ns, ring skew 0.162 ns;
  - four-state, scan shift of 4 quad and 8 top chains, scan pins, channels;
  - IR sum 0.390% / 0.350%.
- `runs/signoff.csv` is this run's record. A second whole `signoff run` of
  the top on the same databases, from a checkout of 7947022, compared it:
  **SIGNOFF OPEN**, 31 passed, record 17/17, open: goals.

The top's third ECO round was reworked for this run:

- The previous clean rebuild of the present RTL (`runs/make_signoff_5.rst`,
  3c2363e) left three misses after that round: one met2 short through
  `u_sram_0_0`, from a repeater whose new net's guides crossed the SRAM;
  18 slew pins on nets the round had left to the repair; and 2 clock pins
  over the limit at tt.
- The round now puts each repeater half-way along the routed net's guides,
  and keeps those guides for both nets of a split.
- It puts a buf_8 beside weak drivers of short nets over the limit, macro
  outputs included, and a clkbuf_8 at register clock pins over 0.24 ns at ss.
- It runs twice (rounds 3 and 3b).

**Clean rebuild of ea59500** (`runs/make_signoff_4.rst`): `make signoff
SIGNOFF_ARGS=--record` on a fresh clone with an empty build folder, brought
to 956be9f (the pending list only) before its sign-offs ran, on the RTL
before the claims by count; both levels
through every ECO round that `make` runs (the top's five: clock-split and
lockup edit with the full repair; sizing and pin swaps; repeaters half-way
along long routed nets; antenna diodes in a session of their own; a reroute
of the nets still over an antenna ratio with met3 in place of met1). Its
record is `runs/signoff.csv` of a24314e. A second whole `signoff run` of
each level on the same databases from a checkout of a24314e, which compares
the record: quad **SIGNOFF PASS**, 28 passed; top **SIGNOFF OPEN**, 31
passed, open: goals.

| Level | Verdict | Figures |
|---|---|---|
| `vpu_quad` | **SIGNOFF PASS**, 27 checks passed (record not compared in a recording run), every figure as in the rebuilds of 93dbd65 and 240e866 | setup +0.069 ns (func, ss_100C_1v60), hold +0.063 ns (ff_n40C_1v95), TNS 0 in every mode and corner; no slew, load or antenna miss; DRC no marker, LVS 9/9, gatesim 24/24; IR 0.010%; power 15.40 mW; 32,889 cells in synthesis, 34,703 placed; utilisation 51.2%; die 480.6 x 957.3 um |
| `vpu_top` | **SIGNOFF OPEN**, 30 checks passed; open: goals (die area, on the pending list) | setup +0.041 ns (func, ss_100C_1v60), hold +0.052 ns (ff_n40C_1v95), TNS 0 in every mode and corner; **no slew, load or antenna miss**; clock-pin slew 119 ps at tt, port-register skew 0.402 ns; DRC no marker, LVS 11/11, faults 11/11, equiv, rtl, gatesim 24/24, bench 16/16, levels; IR 0.374%; power 162.26 mW; 11,796 cells in synthesis, 21,360 placed; die 3,088.38 x 2,362.88 um (7.30 mm2 against the 6.876 mm2 goal) |

Own checks of that run, all pass (`make signoff: every step passed`): flat
timing at ss_100C_1v60 / ff_n40C_1v95 (inside each quad +0.069 / +0.099 ns,
ring hops at least +4.719 / +0.652 ns, quad to top +1.770 / +0.645 ns, top
to quad +2.230 / +0.348 ns, clock insertion 5.594 ns, ring-register skew
0.163 ns), four-state, scan shift of all 4 quad and 8 top chains, scan pins,
channels, IR sum (0.383% / 0.343%). `make handoff` marks the quad signed off
and the top not signed off.

**Clean rebuild of 240e866** (`runs/make_signoff_3.rst`): the same quad;
the top through four ECO rounds with the same slacks, no slew or load miss
and 2 antenna nets, which the fifth round of ea59500 closes.

**Clean rebuild of 93dbd65** (`runs/make_signoff_2.rst`): quad SIGNOFF PASS
with the same figures; top setup +0.079 ns, hold +0.051 ns, 14 slew pins,
64 antenna nets. Own checks of that run, all pass: flat timing (inside each
quad +0.069 / +0.099 ns, ring hops at least +4.719 / +0.652 ns, quad to top
+1.781 / +0.645 ns, top to quad +2.229 / +0.350 ns, insertion 5.450 ns, ring
skew 0.163 ns), four-state, scan shift of all 4 quad and 8 top chains, scan
pins, channels, IR sum (0.383% / 0.343%).

The figures in the table below come from the runs named in it.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Throughput at least 16.0 operations per cycle (`FIGURE ops_per_cycle`) | 16.000 | sign-off's bench at both levels, f118b3c; top bench after the head-pointer change, 338a0b4 |
| Line bus one beat per cycle each way under any operation stream | 1.000 in and 1.000 out in `mem_heavy` and `line_rate` (lines of a multiple of four beats under a memory-heavy stream); sign-off's figure `bench_line_beats_per_cycle` is 0.471, the beats per cycle of the sustained `workload` run, which moves only the lines that its program needs. Under a `LOAD` in every cycle, eight lines of every length from 2 to 20 beats keep one beat per cycle in each direction, and 60 random phases of 1 to 64 beats show no stall or gap for lines of 2 beats or more (`lengths`, `random`). Lines of one beat run below that rate (2 stalls in 8 beats in, 1 gap out), and a line of 4k+1 beats followed by lines of 2 beats loses a cycle (DR-36, open) | bench `mem_heavy`, `line_rate`, 1621ab2; `workload`, f118b3c; `make bench-review`, 246ef2c |
| Quad about 16,000 cells (sign-off's bar 48,000, 1.5 times the locked 32,000) | 32,889 in sign-off's count of the flow's synthesis (16,452 area-mapped); four other recipes tried (`runs/quad_recipes.rst`, pending) | `make signoff-quad`, f118b3c |
| Top about 11,000 cells (sign-off's bar 33,000, 1.5 times the locked 22,000) | 11,796 in sign-off's count of the flow's synthesis with each line lane kept whole | `make signoff-top`, 2b4667c |
| Quad utilization starts at 50% | 50% did not route with any recipe; built at 42% (480.6 x 957.3 um), 51.2% cell area in the core after routing (pending) | `runs/quad_recipes.rst`; `make signoff`, ea59500 (`runs/make_signoff_4.rst`) |
| Quad detailed route clean | 0 violations after 17 passes, then 0 after each ECO round; DRC (no marker), LVS 9/9, antenna and routing pass | `runs/quad_route_6.rst`, `runs/quad_route_7.rst`; `make signoff-quad`, e93870e |
| Quad setup and hold, both modes, slow and fast | setup +0.069 ns in func at ss_100C_1v60, +2.055 ns at tt, +2.782 ns at ff; hold +0.063 ns at ff, +0.141 ns at tt; shift met (+26.973 ns at ss); TNS 0; no slew, load or fanout miss | `make signoff`, ea59500 (`runs/make_signoff_4.rst`) |
| Quad sign-off, whole run | **SIGNOFF PASS**: 27 checks pass (slack, clocks, electrical, antenna, drc, lvs 9/9, ir, power 15.40 mW, gatesim 24/24, equiv, rtl, mutants, coverage among them); the same figures in the clean rebuilds of 93dbd65, 240e866, 246ef2c and 50712e9 | `make signoff`, ea59500 (`runs/make_signoff_4.rst`); `make signoff` with the quad of 50712e9 (`runs/make_signoff_6.rst`), whose record is `runs/signoff.csv` |
| Quad static IR drop at most 1.0% | pass, VDD 0.010%, VSS 0.008% (sign-off's ir check) | `make signoff`, ea59500 (`runs/make_signoff_4.rst`) |
| Top global route without overflow | T7: 352 units after ten iterations (continued with congestion allowed; the detailed router cleared them) | `runs/top_route_6.rst`, 338a0b4 |
| Top detailed route clean | T7: 0 violations after 28 passes; after the ECO 0 again | `runs/top_route_6.rst`, 338a0b4 and 54642e6 |
| Top setup and hold | setup +0.017 ns in func at ss_100C_1v60, +3.646 ns at tt, +4.443 ns at ff; hold +0.049 ns at ff, +0.132 ns at tt; shift +3.154 ns at ss; TNS 0; 20,816 timed endpoints; no slew, load or antenna miss. Release 1.0: setup +0.038 ns, hold -0.053 ns, 22 slew and 1 load misses | `make signoff`, a4150d9 (`runs/make_signoff_6.rst`); `make signoff`, 5120951 (`runs/release_1_0.rst`) |
| Top sign-off, whole run | **SIGNOFF OPEN**, 30 passed (drc, lvs 11/11, routing, faults 11/11, equiv, rtl, gatesim 24/24, bench 16/16, crossings, clocks with 146.88 ps clock-pin slew at tt, electrical, antenna, levels, ir, power 166.40 mW among them); open: goals (die area). Release 1.0: **SIGNOFF FAIL**, 25 passed | `make signoff`, a4150d9 (`runs/make_signoff_6.rst`); `make signoff`, 5120951 |
| Ring ports 8.0 ns in and out | in the quad constraint set, unchanged | |
| Quad budgets revised once from flat timing | op 4.0 to 7.5 ns, ctl 4.0 to 5.5 ns, status 4.0 to 6.5 ns, `quad_id` setup over two cycles, the rest unchanged; table with reasons in `doc/plan.rst` (Ports and budgets) and `runs/quad_budgets.rst` | `make flat-timing` on the routed levels of 73d2188; constraints of 9d0e40b and cb00785 |
| Plain top channels at most 25 um | 20.24 um vertical and 21.95 um horizontal arm of the cross (`make check-channels`) | `runs/top_route_2.rst`, bec6821 |
| Outline about 1.3:1 | 3,088.38 x 2,362.88 um, 7.30 mm2, 1.31:1; the locked goal of 6,876,000 um2 is missed (pending) | bec6821 |
| Clock insertion at most 6.0 ns | 5.497 ns at the latest register (ss_100C_1v60, sign-off's extraction of both levels) | `make flat-timing` in `make signoff`, a4150d9 (`runs/make_signoff_6.rst`) |
| Neighbouring quads' ring-register skew at most 0.6 ns | 0.162 ns at ss_100C_1v60, 0.052 ns at ff_n40C_1v95 | `make flat-timing` in `make signoff`, a4150d9 (`runs/make_signoff_6.rst`) |
| Flat timing in all four contexts | **pass** at both corners: inside each quad +0.069 ns setup / +0.099 ns hold, ring hops at least +4.719 / +0.653 ns, quad to top +1.322 / +0.650 ns, top to quad +2.032 / +0.333 ns; `quad_id` pins carry no timed path | `make flat-timing` in `make signoff`, a4150d9 (`runs/make_signoff_6.rst`) |
| Static IR drop of both levels at most 3% | VDD 0.010% + 0.380% = 0.390%, VSS 0.008% + 0.342% = 0.350%: pass | `make check-ir` in `make signoff`, a4150d9 (`runs/make_signoff_6.rst`) |
| Mutants: 85% of 30, 70% of 20 in control | top: pass (sign-off's mutants check after the head-pointer change); quad: 100% and 90% by the design's own bench | `signoff run --only ...mutants`, 338a0b4; `make signoff-quad`, f118b3c |
| Coverage 90% of lines and branches | pass at both levels | same runs |
| Scan: four chains per quad, eight at the top, `host_clk` on its own | quad 4 chains (2,313 flops); top 8 chains with the quad chains joined in the RTL through lockups, stitching adds only the top's flops; `make scan-pins` finds every quad `scan_in` with its synthesised source | `make scan-top`, 73d2188; rebuilt top placement, 3453608 |
| Review of the changed claim timing | 10 cases (DR-25 to DR-34): all hold, DR-29, DR-30 and DR-33 after the claims by count; the claims by count reviewed again: 9 findings, 7 with no fault in the RTL (documents amended), DR-35 (unused claims in a long output stall with short lines, not reproduced) and DR-36 (no cycle in hand for 2- and 5-beat lines) open | `make bench-review`, 246ef2c; `doc/design_review.rst` |

**Closed:** the specification with the revised quad budgets, the reference
model, the RTL of both levels (frozen, with the later changes of
`runs/rtl_freeze.rst`), the bench with mutants, coverage and a fault per
review finding, the review of the changed claim timing with a directed run per
case, the constraints of both levels and both modes, full scan at both levels
with the quad chains in the top RTL, the floorplan with the plain cross, the
quad's sign-off (SIGNOFF PASS from a clean `make signoff` of ea59500), the
top's placement, clock tree by regions, detailed route and six ECO rounds,
which leave no setup, hold, slew, load, antenna, routing or LVS miss at the
top on the present RTL (`runs/make_signoff_6.rst`), the
project's own checks (four-state, scan shift, scan pins, channels, IR sum,
flat timing, the claim runs of `make bench-review`), each seen to fail on a bad input,
the record of both levels' figures (`runs/signoff.csv`), and release 1.0 from
a clean `make signoff` and `make handoff` of one commit.

**Open** (each in `signoff/pending` with its figure): the quad's size
(32,889 cells against about 16,000) and 50% start (built at 42%), and with
them the top's die goal (7.30 against 6.876 mm2), the one item that keeps
the top at SIGNOFF OPEN in `runs/make_signoff_6.rst`; two findings
of the review of the claims by count, DR-35 (claimed edges that may go
unused through a long output stall with lines of 2 or 5 beats, not
reproduced by a run) and DR-36 (no cycle in hand for lines of 2 and 5 beats,
and one lost cycle when a line of 4k+1 beats is followed by lines of 2
beats).
No pending row has a reason starting with 'tool:'.

Sign-off is the machine's `signoff` command, and only its SIGNOFF PASS
counts: the quad reads it from the clean `make signoff` runs of ea59500 and
of the present commit's flow (`runs/make_signoff_6.rst`); the top reads
SIGNOFF OPEN in both (the die goal), so it is not signed off, and release
1.0 is not signed off at either level. Figures in this section come from the
run that the table names beside them. CI: `bash .ci/run` on a fresh clone of
7947022 with `CI=true` and an empty `HOME` printed `14 passed, 0 failed` in
896 seconds on the build machine, beside a sign-off run (899 seconds on
a4150d9); the later commits change run records and documents.

## Tools

The project needs, on the machine that builds it:

- `signoff`, the sign-off command (`signoff help` describes its checks); the
  project writes no copy or wrapper of its checks;
- OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
  Verilator 5, Icarus Verilog, KLayout;
- the sky130A PDK in `$PDK_ROOT` with `sky130_fd_sc_hd` and
  `sky130_sram_macros`;
- Python 3.11 (standard library only) for the reference model.

## Running

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command of every landing: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` at both levels, the quad's flow through global placement with its own checks, `signoff run --early` on both levels, the four-state simulation, the `RF_DEPTH` = 8 run, the claim runs of `make bench-review` and their bad inputs and the IR-sum check, each own check with its failing input |
| `make signoff` | Every level from the committed files to GDS, `signoff run` on both levels, then the own checks (flat timing, four-state, scan shift at both levels, channels, IR sum) |
| `make quad-final`, `make quad-abstract` | The quad partition to GDS through its ECO (`build/vpu_quad`, `make quad-eco`), and its LEF and one Liberty view per corner, each corner in its own session |
| `make vpu_top-grt`, `make vpu_top-final` | The top level through global route, or to GDS through its ECO (`build/vpu_top`, `make vpu_top-eco`), after the quad's views exist; `make vpu_top-finish-only` runs the finish steps alone on a routed database |
| `make signoff-quad`, `make signoff-top` | `signoff run` on one level (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make quad-timing`, `make vpu_top-timing` | Timing of a stage at ss_100C_1v60 and ff_n40C_1v95 |
| `make vpu_top-dout-loads` | Worst and mean load on each SRAM's data outputs at the typical corner, against the SRAM view's limit (a report) |
| `make scan-quad`, `make scan-top` | Shift simulation through every chain of the placed netlists |
| `make check-channels`, `make check-ir`, `make flat-timing` | Central cross and SRAM columns of the placed top; IR drop of both levels added; flat timing of the top with its four quads |
| `make bench-rf8` | The bench's `mimd` and `simd_arith` runs on a copy of the RTL at `RF_DEPTH` = 8 |
| `make bench-review`, `make bench-review-fails` | The directed runs of the claim-timing review, a sweep of line lengths from 1 to 20 beats and 60 random phases (`tb/line_claim_tb.sv`). The second applies each bad input of `tests/review/` and requires its run to fail |
| `python3 model/make_cases.py` | Regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` holds everything that is made; nothing in it is committed. `make ci` (through
`bash .ci/run`) on a fresh clone of commit a24314e with an empty `HOME`
printed `14 passed, 0 failed` in 525 seconds on 15 cores, beside a sign-off
run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `vpu_pkg.sv`, `lib/` (clock gate, synchronizers, SRAM wrapper), `quad/`, `top/` |
| `tb/` | The self-checking top-level testbench, and the quad-level bench that sign-off runs with the quad's coverage and mutants |
| `model/` | Reference model, RV32I assembler and case generator |
| `tests/` | `cases/` (generated bench cases and the flow checks' inputs), `faults/` (patches that take out each review fix), `scan/`, `fourstate/`, `ir/`, `rf8/`, `claim/`, `review/` (own checks and their bad inputs) |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | ORFS configuration and Tcl hooks per block |
| `scripts/` | CI driver, the floorplan target check, the channel and IR-sum checks, flat timing |
| `signoff/` | Sign-off configurations and the locked limits |
| `designs/` | Design descriptions that sign-off reads |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and records |
