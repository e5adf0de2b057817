# Owatonna-VPU

Owatonna-VPU is the vision processor array of an automotive rear-camera chip.
Its 16 processing elements each run one 64-bit SIMD operation per cycle on a
strip of image columns, and on a broadcast START they fold into four RV32I
cores, one per quad. A line-transfer unit moves camera lines between the
64-bit line bus and eight 512x32 1RW+1R SRAMs. The top level `vpu_top` holds
four instances of the hardened quad `vpu_quad`, the SRAMs and its own logic.
It is built in sky130 with `sky130_fd_sc_hd` cells at 81 MHz.

<img src="doc/images/vpu_top_routed.png" width="400" alt="Routed vpu_top">

The specification is the [design plan](doc/plan.rst) with the
[interface](doc/interface.rst). See also the
[design review](doc/design_review.rst), the
[integration notes](doc/integration.rst) and, for earlier runs and release
1.0, the [run history](runs/README.rst).

## Status

Release 1.1 is tag `v1.1` at commit 928b22d. Its figures come from one
clean rebuild of both levels on this machine
([make_signoff_7](runs/make_signoff_7.rst), release run). The quad is
signed off. The top reads SIGNOFF OPEN with only the die goal open, because
that design's quad starts at 42%.

Main has moved on: the quad starts at the specification's 50% (17,538 cells,
register-file regions of attempt A3) and the die is 2,950.09 x 2,226.88 um
(6.57 mm2). The quad routes clean in a clean run (r13 of 68228f3), but no
clean run of main reached sign-off, and r13's quad taken on outside a clean
run reads SIGNOFF FAIL on setup and its register files' entry clocks
([make_signoff_8](runs/make_signoff_8.rst)). **Main's design is not signed
off**; figures below belong to release 1.1 unless the row says so.

## Targets and figures

Figures are from the release run of 928b22d unless a row names another run.
Setup is read at ss_100C_1v60 and hold at ff_n40C_1v95, with 5% derates and
0.37 ns setup uncertainty. Figures that involve the SRAM's arcs rest on its
typical-only view and are estimates.

| Target | Release 1.1 (928b22d) | Main (50% quad) |
|---|---|---|
| Top setup and hold, both modes | setup +0.017 ns, hold +0.049 ns, shift +3.154 ns, TNS 0 | trial on pre-route quad views: -0.123 / +0.054 ns after ECO round 3 |
| Quad setup and hold, both modes | setup +0.069 ns, hold +0.063 ns, shift +26.973 ns, TNS 0 | r13's quad, later rounds outside a clean run: -0.1005 / +0.097 ns, -0.1932 ns after a fourth round |
| No slew, load or antenna miss | none at either level | same quad: antenna passes; 2 slew and 1 load pin, none after a fourth round |
| Clock-pin slew at most 150 ps at tt | 146.88 ps (`u_sram_3_0.read_taken`) | same quad: 204.7 ps in a register file |
| DRC, LVS and routing clean | top 0 markers, LVS 11/11; quad no marker, LVS 9/9 | same quad: DRC, LVS and routing pass |
| Static IR drop, 1.0% in the quad, 3% summed | quad 0.010% / 0.008%, sum 0.390% VDD, 0.350% VSS | |
| Power (workload, tt) | quad 15.40 mW, top 166.40 mW | |
| Die at most 6,876,000 um2, about 1.3:1 | 3,088.38 x 2,362.88 um, 7,297,471 um2 (open) | 2,950.09 x 2,226.88 um, 6,569,556 um2, 1.32:1 |
| Quad about 16,000 cells (bar 48,000) | 32,889 | 17,538 after synthesis |
| Top about 11,000 cells (bar 33,000) | 12,796 | |
| Quad utilization starts at 50% | 42% (480.6 x 957.3 um) | 50% (411.48 x 818.96 um) |
| Clock insertion at most 6.0 ns | 5.497 ns | |
| Ring-register skew at most 0.6 ns | 0.162 ns (ss), 0.052 ns (ff) | |
| Quad port-register skew at most 0.3 ns | passes | same quad: 0.470 ns |
| Flat timing in all four contexts (setup / hold) | quad +0.069 / +0.099, ring +4.719 / +0.653, quad to top +1.322 / +0.650, top to quad +2.032 / +0.333 ns | |
| Plain top channels at most 25 um | 20.24 and 21.95 um | 20.24 and about 21.5 um |
| Throughput at least 16.0 operations per cycle | 16.000 (sign-off's bench) | same RTL |
| Line bus one beat per cycle each way | 1.000 in and out for lines of 2 to 20 beats; 1-beat lines run below it | same RTL |
| Scan: four chains per quad, eight at the top | shift passes on all chains | |

## Closed and open

Closed in release 1.1: the specification with the revised quad budgets, the
reference model, the RTL of both levels, the bench with mutants, coverage
and faults, the claim-timing review, the constraints of both modes, full
scan, the floorplan with the plain cross, the quad's sign-off, the top's
placement, clock tree, route and ECO rounds with no setup, hold, slew, load,
antenna, routing or LVS miss, the own checks, and the sign-off record.

Closed on main since: the quad at 50% routes clean (A3); the ECO's guides
reach pins that legalisation moved far (DRT-0218) and keep the routed guides
of nets that gain a diode.

Open:

| Item | State |
|---|---|
| Top die goal of release 1.1 | 7,297,471 um2 against at most 6,876,000 (quad at 42%) |
| Main's design at 50% | no clean run has reached sign-off: r13 and r14 were stopped in the quad's second ECO round; the top was not built around a routed 50% quad |
| Quad at 50% sign-off misses | setup -0.10 ns, entry-clock slew 204.7 ps at tt and port-register skew 0.470 ns in the wide south register-file bands of A3, 2 slew and 1 load pin (r13's quad with later rounds, SIGNOFF FAIL, 24 passed); a fourth round cleared slew and load but left setup at -0.19 ns, where the ECO's view read +0.033 ns |
| Quad ECO rounds as changed in 74b0d80 | the second round without antenna round and the third with them ran only on r13's quad, not in a clean run |
| VDD stripe beside the quad's east pins | the last met4 stripe is 1.28 um from the east edge, and 9 ring pins sat beside its via pads until iteration 30 of the route |
| Antenna lift | in the top trial one net stayed over the met2 side-area ratio after the fifth round |
| Logic channels and south strip | kept at 360 and 300 um, not derived again from the top's own area and wiring |
| Clock-pin slew margin | 3.1 ps at tt, from an ECO clkbuf_8, not from the tree |
| Global-route crash | the router crashed (GRT-0183) on two placements of the 50% quad; the flow has no guard |
| DR-35 | claimed edges may go unused through a long output stall with lines of 2 or 5 beats, not reproduced by a run |
| DR-36 | no cycle in hand for lines of 2 and 5 beats, one lost after a 4k+1-beat line |

`signoff/pending` is empty on main, because its design has no sign-off run
yet. In 928b22d it held the die goal, the quad's start utilization and its
size. CI on a fresh clone of 953717e with `CI=true` and an empty `HOME`
printed `14 passed, 0 failed`.

## Tools

- `signoff`, the machine's sign-off command (`signoff help` lists its
  checks). Only its SIGNOFF PASS counts, and the project keeps no copy or
  wrapper of its checks.
- OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
  Verilator 5, Icarus Verilog and KLayout.
- The sky130A PDK in `$PDK_ROOT` with `sky130_fd_sc_hd` and
  `sky130_sram_macros`.
- Python 3.11 (standard library only) for the reference model.

## Running

The RTL is in `rtl/`, the testbenches in `tb/`, the reference model in
`model/` and the flow in `flow/`. Everything that is made goes into `build/`,
which is never committed.

| Command | Action |
|---|---|
| `bash .ci/run` | The test command of every landing (`make ci`) |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` and `--early` on both levels, the quad's flow to global placement, each own check with its bad input |
| `make signoff` | Both levels from the committed files to GDS, `signoff run` on each, then the own checks |
| `make handoff` | The hand-off set in `build/handoff` with `manifest.txt`, each level marked signed off or not |
| `make signoff-quad`, `make signoff-top` | `signoff run` on one level (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, and is refused while `CI` is set) |
| `make quad-final`, `make quad-abstract` | The quad to GDS through its ECO, then its LEF and Liberty views |
| `make vpu_top-final` | The top to GDS through its ECO, after the quad's views |
| `make flat-timing`, `make check-ir`, `make check-channels` | Flat timing of the top with its quads, summed IR drop, channels |
| `make quad-rf-map` | The quad's placement with the register files and the global route's overflow marked |
| `make bench-review` | Directed runs of the claim-timing review |
| `python3 model/make_cases.py` | Regenerates `tests/cases/` from the reference model |

## Release 1.1

Tag `v1.1` is commit 928b22d, rebuilt from a fresh clone by `make signoff` on
2026-12-23 (quad flow at 8 threads, top at 6); the sign-off steps and own
checks ran again in the same folder without `CI`, then the release commands
and `make handoff` ([make_signoff_7](runs/make_signoff_7.rst)).

| Level | `make signoff` | `signoff run --release` |
|---|---|---|
| `vpu_quad` | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed, record 17/17 |
| `vpu_top` | SIGNOFF OPEN, 30 passed, open: goals | SIGNOFF FAIL, 31 passed, failed: goals |

The own checks passed and `make handoff` wrote 31 files. The one miss is the
die goal (7,297,471 um2 against at most 6,876,000).
