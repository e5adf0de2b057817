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

Main has moved on. Since 71121dc the quad starts at the specification's 50%
with 17,538 cells, and the top's die is 2,950.09 x 2,226.88 um (6.57 mm2).
That design has been judged at global route, and a trial of its top reached
-0.005 ns after one ECO round. A clean run of it (ae97517) was still in the
quad's detailed route when this README was written, so **main's design is
not signed off** and none of the figures below belong to it unless the row
says so.

## Targets and figures

Figures are from the release run of 928b22d unless a row names another run.
Setup is read at ss_100C_1v60 and hold at ff_n40C_1v95, with 5% derates and
0.37 ns setup uncertainty. Figures that involve the SRAM's arcs rest on its
typical-only view and are estimates.

| Target | Release 1.1 (928b22d) | Main (50% quad) |
|---|---|---|
| Top setup and hold, both modes | setup +0.017 ns, hold +0.049 ns, shift +3.154 ns, TNS 0 | +0.321 / +0.019 ns at global route (trial, [plan](doc/plan.rst), Die outline with the quad at 50%) |
| Quad setup and hold, both modes | setup +0.069 ns, hold +0.063 ns, shift +26.973 ns, TNS 0 | -0.141 ns at global route, before the routed ECO ([quad_recipes](runs/quad_recipes.rst), A1) |
| No slew, load or antenna miss | none at either level | not yet routed |
| Clock-pin slew at most 150 ps at tt | 146.88 ps (`u_sram_3_0.read_taken`) | |
| DRC, LVS and routing clean | top 0 markers, LVS 11/11; quad no marker, LVS 9/9 | |
| Static IR drop, 1.0% in the quad, 3% summed | quad 0.010% / 0.008%, sum 0.390% VDD, 0.350% VSS | |
| Power (workload, tt) | quad 15.40 mW, top 166.40 mW | |
| Die at most 6,876,000 um2, about 1.3:1 | 3,088.38 x 2,362.88 um, 7,297,471 um2 (open) | 2,950.09 x 2,226.88 um, 6,569,556 um2, 1.32:1 |
| Quad about 16,000 cells (bar 48,000) | 32,889 | 17,538 |
| Top about 11,000 cells (bar 33,000) | 12,796 | |
| Quad utilization starts at 50% | 42% (480.6 x 957.3 um) | 50% (411.48 x 818.96 um) |
| Clock insertion at most 6.0 ns | 5.497 ns | |
| Ring-register skew at most 0.6 ns | 0.162 ns (ss), 0.052 ns (ff) | |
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

Open:

| Item | State |
|---|---|
| Top die goal of release 1.1 | 7,297,471 um2 against at most 6,876,000 (quad at 42%) |
| Main's design at 50% | quad and top not yet routed to sign-off; its clean run did not finish |
| Logic channels and south strip | kept at 360 and 300 um, not derived again from the top's own area and wiring |
| Clock-pin slew margin | 3.1 ps at tt, from an ECO clkbuf_8, not from the tree |
| Global-route crash | the router crashed (GRT-0183) on two placements of the 50% quad; the flow has no guard |
| Top ECO on the 50% trial | round 2 stopped on unconnected guides of two new nets (DRT-0218), [make_signoff_7](runs/make_signoff_7.rst) |
| DR-35 | claimed edges may go unused through a long output stall with lines of 2 or 5 beats, not reproduced by a run |
| DR-36 | no cycle in hand for lines of 2 and 5 beats, one lost after a 4k+1-beat line |

`signoff/pending` is empty on main, because its design has no sign-off run
yet. In 928b22d it held the die goal, the quad's start utilization and its
size. CI on a fresh clone of ae97517 with `CI=true` and an empty `HOME`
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

Tag `v1.1` is commit 928b22d. From a fresh clone of it, `make signoff`
rebuilt both levels on 2026-12-23 (19:34 to 21:46 UTC, the quad's flow at 8
threads and the top's at 6). Its sign-off steps had stopped because `CI`
was set, so they and the own checks ran again in the same folder without it
(22:30 to 23:03 UTC, 8 threads), followed by the release commands and
`make handoff` ([make_signoff_7](runs/make_signoff_7.rst)).

| Level | `make signoff` | `signoff run --release` |
|---|---|---|
| `vpu_quad` | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed, record 17/17 |
| `vpu_top` | SIGNOFF OPEN, 30 passed, open: goals | SIGNOFF FAIL, 31 passed, failed: goals |

The own checks all passed, and `make handoff` wrote 31 files, with the quad
marked signed off and the top not. The one miss is the die goal (7,297,471
um2 against at most 6,876,000). DR-35, DR-36 and the thin clock-pin slew
margin are also open. The quad at 50% that removes the die miss is on main,
not in this release.
