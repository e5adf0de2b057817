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

Main has moved on. The quad starts at the specification's 50% (17,538 cells,
register-file regions of attempt A3), and the die is 2,950.09 x 2,226.88 um
(6.57 mm2). Since release 1.1 the line input and the register port have been
repaired (input slot after a change of `LIN_SLOTS`, input stall on short
rows, reset-domain crossings in the register port) and the SRAM's slow-corner
scale is the planned 2.18. **Main's design is not signed off.** Its quad,
laid out again in the working folder of
[make_signoff_9](runs/make_signoff_9.rst) (not a clean rebuild), misses setup by 0.118 ns on paths from the ALU
subtract register, and its record still holds release 1.1. The top
around it was routed clean and, with its trunk nets routed again once their
rule is taken off, its ECO rounds read +0.093 ns setup and +0.053 ns hold
with no slew or load pin after round 3b. Its sign-off reads SIGNOFF FAIL, 29 passed, failed: antenna (one
net) and record, with setup +0.088 ns, hold +0.047 ns and the die goal met. Figures below belong to release
1.1 unless the column says otherwise.

## Targets and figures

Figures are from the release run of 928b22d unless a column names another run.
Setup is read at ss_100C_1v60 and hold at ff_n40C_1v95, with 5% derates and
0.37 ns setup uncertainty. Figures that involve the SRAM's arcs rest on its
typical-only view and are estimates.

| Target | Release 1.1 (928b22d) | Main (make_signoff_9, not a clean run) |
|---|---|---|
| Top setup and hold, both modes | setup +0.017 ns, hold +0.049 ns, shift +3.154 ns, TNS 0 | sign-off: setup +0.088 ns, hold +0.047 ns (SIGNOFF FAIL on antenna and record, 29 passed) |
| Quad setup and hold, both modes | setup +0.069 ns, hold +0.063 ns, shift +26.973 ns, TNS 0 | setup -0.118 ns (SIGNOFF FAIL on slack and record, 26 passed), hold +0.099 ns |
| No slew, load or antenna miss | none at either level | quad none; top one antenna net |
| Clock-pin slew at most 150 ps at tt | 146.88 ps (`u_sram_3_0.read_taken`) | quad: 100.3 ps |
| DRC, LVS and routing clean | top 0 markers, LVS 11/11; quad no marker, LVS 9/9 | quad: DRC, LVS and routing pass |
| Static IR drop, 1.0% in the quad, 3% summed | quad 0.010% / 0.008%, sum 0.390% VDD, 0.350% VSS | sum 0.432% VDD, 0.409% VSS |
| Power (workload, tt) | quad 15.40 mW, top 166.40 mW | quad 13.865 mW, top 160.43 mW |
| Die at most 6,876,000 um2, about 1.3:1 | 3,088.38 x 2,362.88 um, 7,297,471 um2 (open) | 2,950.09 x 2,226.88 um, 6,569,556 um2, 1.32:1 |
| Quad about 16,000 cells (bar 48,000) | 32,889 | 17,538 after synthesis |
| Top about 11,000 cells (bar 33,000) | 12,796 | 13,169 |
| Quad utilization starts at 50% | 42% (480.6 x 957.3 um) | 50% (411.48 x 818.96 um) |
| Clock insertion at most 6.0 ns | 5.497 ns | quad 3.23 ns |
| Ring-register skew at most 0.6 ns | 0.162 ns (ss), 0.052 ns (ff) | |
| Quad port-register skew at most 0.3 ns | passes | quad 0.182 ns |
| Flat timing in all four contexts (setup / hold) | quad +0.069 / +0.099, ring +4.719 / +0.653, quad to top +1.322 / +0.650, top to quad +2.032 / +0.333 ns | setup: quad -0.118, ring +4.683, quad to top +1.531, top to quad +1.526 ns; the fast corner passes |
| Plain top channels at most 25 um | 20.24 and 21.95 um | 20.24 and about 21.5 um |
| Throughput at least 16.0 operations per cycle | 16.000 (sign-off's bench) | 16.000 (sign-off's bench) |
| Line bus one beat per cycle each way | 1.000 in and out for lines of 2 to 20 beats; 1-beat lines run below it | input: `lin_ready` held under mixed short lines with a `LOAD` each cycle (bench `line_rate`) |
| Scan: four chains per quad, eight at the top | shift passes on all chains | |

## Closed and open

Closed in release 1.1: the specification with the revised quad budgets, the
reference model, the RTL of both levels, the bench with mutants, coverage
and faults, the claim-timing review, the constraints of both modes, full
scan, the floorplan with the plain cross, the quad's sign-off, the top's
placement, clock tree, route and ECO rounds with no setup, hold, slew, load,
antenna, routing or LVS miss, the own checks, and the sign-off record.

Closed on main since:

- The quad at 50% routes clean (A3), and its register-file entry clocks meet
  the clock-pin slew and port-register skew limits (clustered leaves inside
  the file's region, [make_signoff_9](runs/make_signoff_9.rst)).
- Input line *n* lands in slot *n* mod `LIN_SLOTS` across changes of
  `LIN_SLOTS` and past the wrap of `LIN_COUNT` (bench `line_flow`, own check
  `make bench-line-slot`, [line_input_repairs](runs/line_input_repairs.rst)).
- `lin_ready` stays high under mixed short lines and a busy operation stream
  (bench `line_rate`).
- Each reset reaches the other reset domain's flops in the register port only
  through signals that change at `clk` edges (own checks `make
  reset-crossings` and `make reset-domains`,
  [reset_crossings](runs/reset_crossings.rst)).
- The top constraints scale the SRAM's slow-corner arcs by 2.18 with 10% on
  top, as planned.
- The ECO routes a net again once it takes the net's non-default rule off,
  which ended the top's DRT-0206 stop on a clock trunk net in round 2.
- The interface specification states the issue, ring-send, line-rate and
  register-port behaviour that the design shows.

Open:

| Item | State |
|---|---|
| Top die goal of release 1.1 | 7,297,471 um2 against at most 6,876,000 (quad at 42%) |
| Main's design at 50% | no clean run of main has reached sign-off, and `runs/signoff.csv` still holds release 1.1 |
| Quad setup | -0.118 ns on paths from `u_control/alu_subtract`, a sedfxbp_2 broadcast to the ALUs of all four PEs; sizing, an earlier clock and a repeater did not close it (make_signoff_9). The register's delay is the cause, so the next step is in synthesis or RTL |
| Top sign-off | SIGNOFF FAIL, 29 passed: one net over an antenna ratio (net16490 at `u_quad3/op_data[46]` on met4, 10,858 against 9,581) and the record; slack, clocks, electrical, DRC, LVS, IR and crossings pass (make_signoff_9) |
| Top `lin_ready` path | -0.762 ns before the ECO in the repair's view, the worst of the routed top (the row-urgency term of the line-input repair reaches it); the ECO rounds closed it |
| Quad ECO views | a repair round reads its own new nets without routed parasitics: round 1 claimed -0.005 ns and the next extraction read -0.785 ns |
| VDD stripe beside the quad's east pins | the last met4 stripe is 1.28 um from the east edge |
| Antenna lift | in the earlier top trial one net stayed over the met2 side-area ratio after the fifth round |
| Logic channels and south strip | kept at 360 and 300 um, not derived again from the top's own area and wiring |
| Global-route crash | the router crashed (GRT-0183) on two placements of the 50% quad; the flow has no guard |
| Host request clear | the register port's host request now clears at the first `host_clk` edge of a host reset; no test fails without that change |
| DR-35 | claimed edges may go unused through a long output stall with lines of 2 or 5 beats |
| DR-36 | no cycle in hand for lines of 2 and 5 beats, one lost after a 4k+1-beat line |

`signoff/pending` lists the quad's setup and record misses, the top's antenna and record misses and flat timing. With its rows the same quad reads SIGNOFF OPEN, 26
passed, open: slack and record. CI on a fresh clone of cbce41d with `CI=true` and an empty
`HOME` printed `20 passed, 0 failed`.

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
