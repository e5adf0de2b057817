# Owatonna-VPU

Owatonna-VPU is the vision processor array of an automotive rear-camera chip.
Its 16 processing elements each run one 64-bit SIMD operation per cycle on a
strip of image columns, and on a broadcast START they fold into four RV32I
cores, one per quad. A line-transfer unit moves camera lines between the
64-bit line bus and eight 512x32 1RW+1R SRAMs. The top level `vpu_top` holds
four instances of the hardened quad `vpu_quad`, the SRAMs and its own logic.
It is built in sky130 with `sky130_fd_sc_hd` cells at 81 MHz.

<img src="doc/images/vpu_top_routed.png" width="400" alt="Routed vpu_top">

The routed top of [make_signoff_12](runs/make_signoff_12.rst) (`make vpu_top-routed-image`).

The specification is the [design plan](doc/plan.rst) with the
[interface](doc/interface.rst). See also the
[design review](doc/design_review.rst), the
[integration notes](doc/integration.rst) and, for earlier runs and release
1.0, the [run history](runs/README.rst).

## Status

Release 1.3 (tag `v1.3`, on the commit that records it) is the clean run
of f234657, whose two levels are signed off, the top's antenna closure on
the GDS included (section Release 1.3 and below).

Release 1.2 is tag `v1.2` at commit d0d54d2, and both levels are signed off:
`signoff run --release` reads SIGNOFF PASS for the quad (28 passed) and the
top (32 passed) on the clean run of [make_signoff_11](runs/make_signoff_11.rst),
and `make handoff` wrote the hand-off set from it (31 files, both levels
marked signed off). Release 1.2's top was built before the project's GDS
antenna check, and its flow builds a top that fails that check at 12
conductors (section Release 1.2). Release 1.1 (tag
`v1.1`, commit 928b22d, [make_signoff_7](runs/make_signoff_7.rst)) signed
off the quad at 42%, and its top read SIGNOFF OPEN on the die goal alone;
its top was not checked on the GDS either.

Since release 1.1 the quad starts at the specification's 50% (17,642 cells,
register-file regions of attempt A3), and the die is 2,950.09 x 2,232.32 um
(6.59 mm2), with a 61.74 um row strip above the SRAM columns. The line
input and the register port have been repaired (input slot
after a change of `LIN_SLOTS`, input stall on short rows, reset-domain
crossings in the register port, an access done twice after a host reset
shorter than a `host_clk` cycle), the SRAM's slow-corner scale is the planned
2.18, and the quad control keeps one ALU subtract register per PE.

Main's figures come from [make_signoff_12](runs/make_signoff_12.rst): a
fresh clone of f234657 ran `make signoff SIGNOFF_ARGS=--record` on
2026-12-26, the whole flow of both levels with the top's antenna closure,
the sign-off of both levels and every own check (`make signoff: every step
passed`); the commits after f234657 change records and documents only.
**Both levels sign off**: the quad reads SIGNOFF PASS, 27 passed (setup
+0.068 ns, hold +0.066 ns), and the top SIGNOFF PASS, 31 passed (setup
+0.238 ns, hold +0.052 ns). The project's GDS antenna check, which judges
nets across the macros' edges with the macros' own metal and gates, on
every metal, contact and via layer, finds no failing conductor on either
level. This run is release 1.3 (section Release 1.3).

## Targets and figures

Figures are from the release run of 928b22d unless a column names another run.
Setup is read at ss_100C_1v60 and hold at ff_n40C_1v95, with 5% derates and
0.37 ns setup uncertainty. Figures that involve the SRAM's arcs rest on its
typical-only view and are estimates.

| Target | Release 1.1 (928b22d) | Main (make_signoff_12: clean run of f234657) |
|---|---|---|
| Top setup and hold, both modes | setup +0.017 ns, hold +0.049 ns, shift +3.154 ns, TNS 0 | setup +0.238 ns, hold +0.052 ns, shift +3.148 ns (SIGNOFF PASS) |
| Quad setup and hold, both modes | setup +0.069 ns, hold +0.063 ns, shift +26.973 ns, TNS 0 | setup +0.068 ns, hold +0.066 ns, shift +26.602 ns (SIGNOFF PASS) |
| No slew, load or antenna miss | none at either level from check_antennas, which sees the macros only as their LEFs; the top was not checked on the GDS | none at either level; the GDS antenna check finds no failing conductor on any metal, contact or via layer (highest 97.7% of its limit, inside the quad) |
| Clock-pin slew at most 150 ps at tt | 146.88 ps (`u_sram_3_0.read_taken`) | quad 102.98 ps; top 119.81 ps |
| DRC, LVS and routing clean | top 0 markers, LVS 11/11; quad no marker, LVS 9/9 | top DRC pass, LVS 11/11; quad DRC pass, LVS 9/9 |
| Static IR drop, 1.0% in the quad, 3% summed | quad 0.010% / 0.008%, sum 0.390% VDD, 0.350% VSS | quad 0.008% / 0.007%, sum 0.419% VDD, 0.393% VSS |
| Power (workload, tt) | quad 15.40 mW, top 166.40 mW | quad 13.82 mW, top 160.02 mW |
| Die at most 6,876,000 um2, about 1.3:1 | 3,088.38 x 2,362.88 um, 7,297,471 um2 (open) | 2,950.09 x 2,232.32 um, 6,585,545 um2, 1.32:1 |
| Quad about 16,000 cells (bar 48,000) | 32,889 | 17,642 after synthesis |
| Top about 11,000 cells (bar 33,000) | 12,796 | 13,169 |
| Quad utilization starts at 50% | 42% (480.6 x 957.3 um) | 50% (411.48 x 818.96 um) |
| Quad port-register skew at most 0.3 ns | passes | 0.173 ns |
| Ring-register skew at most 0.6 ns | 0.162 ns (ss), 0.052 ns (ff) | 0.115 ns (ss), 0.031 ns (ff) |
| Flat timing in all four contexts (setup / hold) | quad +0.069 / +0.099, ring +4.719 / +0.653, quad to top +1.322 / +0.650, top to quad +2.032 / +0.333 ns | passes at both corners; setup quad +0.068, ring +4.450, quad to top +1.644, top to quad +2.265 ns; hold quad +0.099, ring +0.682, quad to top +0.982, top to quad +0.029 ns |
| Plain top channels at most 25 um | 20.24 and 21.95 um | 20.24 and 21.12 um; row strip 61.74 um above both SRAM columns (at least 60) |
| Throughput at least 16.0 operations per cycle | 16.000 (sign-off's bench) | 16.000 (sign-off's bench) |
| Line bus one beat per cycle each way | 1.000 in and out for lines of 2 to 20 beats; 1-beat lines run below it | input: `lin_ready` held under mixed short lines with a `LOAD` each cycle (bench `line_rate`) |
| Scan: four chains per quad, eight at the top | shift passes on all chains | shift passes on all chains (`scan-quad`, `scan-top`, `scan-pins`) |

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
  register-port behaviour that the design shows, and the plan the ring's
  four-cycle credit loop and the two registers of a pass-through quad.
- The quad control keeps one ALU subtract register per PE, and the quad
  signs off after ECO rounds 6 and 7, which make the weak buffers on its
  worst paths buf_8 ([make_signoff_10](runs/make_signoff_10.rst)).
- The register port does an access once after a host reset of any width: the
  `clk` copy of the host reset takes the host side's synchronized reset (bench
  `reset_host`, twelve pulses shorter than a `host_clk` cycle after a `HALT`
  write; fault `cfg_host_reset_from_pin`).
- The register port's host request clear at a host reset has a test that
  fails without it (`make reset-crossings-request-fails`).
- The row strip above the SRAM columns is 61.74 um (`make check-channels`).
- The top's last antenna net and SRAM address slew pin: ECO round 6 puts a
  repeater half-way along each net still over an antenna ratio and each
  net with a load over 0.68 ns, and rounds 7 and 8 repair their antennas.
- The top meets setup and hold after ECO round 3c, and both levels sign off
  in one clean run of the whole flow
  ([make_signoff_11](runs/make_signoff_11.rst)).
- Antennas across the macros' edges: `make check-antenna-quad` and `make
  check-antenna-top` check each level's merged GDS per metal, contact and
  via layer with the macros' own metal, gates and diodes, a driver or diode
  counting only where metal up to that layer joins it (`scripts/antenna_gds.py`; `make
  check-antenna-fails` shows it failing on drawn bad cases). On the top of
  1833ec9 it found 12 failing conductors, each a top wire onto a quad pin
  behind which the quad has up to 526 um2 of its own met3, or whose port
  diode only met4 joins (worst 4,950.5 against 2,773.9 on met3 at
  `u_lane0/out_row[0][63]`). The top's closure (`make vpu_top-antenna`, in
  `make signoff`) puts a buffer beside each such quad pin, a diode beside
  each other gate over 90% of its limit, and routes again: after it the
  check finds no failing conductor, and sign-off still passes
  ([antenna_gds](runs/antenna_gds.rst)). A clean `make signoff` of f234657
  ran the whole flow with the closure in it and signed off both levels
  ([make_signoff_12](runs/make_signoff_12.rst)).
- Antenna gate naming: each gate that the GDS antenna check lists is named
  by the pin that the library GDS joins to it (`scripts/antenna_gate_pins.py`),
  not by the nearest input pin, which had named 469 of 2,934 listed
  conductors with two nets in one cell ([antenna_gds](runs/antenna_gds.rst),
  section Gate naming).
- The fourth quad round's repeater edit at the single subtract register is
  no longer needed. It stays in `flow/retired`, outside the build and CI,
  and ran at 736a5db.

Open:

| Item | State |
|---|---|
| Sign-off's antenna check at macro edges | `signoff`'s antenna check (check_antennas) reads a macro only as its LEF, so it cannot judge a net across a quad's or an SRAM's edge with the macro's own metal (tool: it found nothing on the top where the GDS held 12 failing conductors). The project's GDS check stands in (`make check-antenna-top`, in `make signoff`); it judges metal side-area and contact and via area ratios |
| Quad LEF copy at 15 inputs | the top's copy of the quad LEF declares the port diode's diffusion at every input but `clk`; at 15 inputs the quad joins that diode to the pin only through a higher metal, so check_antennas credits it where it does not protect. A copy without those 15 changes the top's routing, and with it the first ECO round stopped on a pin without access point (`u_line_in.beat_data[50]` RESET_B); the GDS check covers those nets |
| Antenna margins | the GDS check read 1.2 to 2.3% lower ratios than a separate measurement of the same commit's layout, so the closure takes conductors from 90% of their limit; inside the quad, which the top cannot change, three conductors stand at 96.7 to 97.7% (390.8 against 400 on met3), whose driver only a higher metal joins |
| Top die goal of release 1.1 | 7,297,471 um2 against at most 6,876,000 (quad at 42%); main meets it |
| Legaliser crash | with the tie-cell padding on, the legaliser crashed (signal 11 in its padding check) on this top after global routing; the top's global-route step now runs it with the padding off and clears the tie cells itself, while the ECO rounds' legalisation keeps the padding and did not crash here |
| Top global route | ends with an overflow of 1,271 (one track over on the SRAM top-edge rows and at the east gap mouths), which the flow allows; the detailed route ends at 0 violations |
| Quad and top ECO views | a repair round's own view and the next extraction differ on rerouted nets by up to 0.2 ns at the top (round 3b of make_signoff_10: +0.056 against -0.147 ns), so the rounds carry margins of 0.1 and 0.3 ns |
| VDD stripe beside the quad's east pins | the last met4 stripe is 1.28 um from the east edge |
| Logic channels and south strip | kept at 360 and 300 um, not derived again from the top's own area and wiring |
| Global-route crash | the router crashed (GRT-0183) on two placements of the 50% quad; the flow has no guard |
| Host request clear | its test fails only through a write that a core reset held back; for a direct access the 0.6 ns margin lies below what a two-state simulation shows |
| DR-35 | claimed edges may go unused through a long output stall with lines of 2 or 5 beats |
| DR-36 | no cycle in hand for lines of 2 and 5 beats, one lost after a 4k+1-beat line |

`signoff/pending` is empty. CI on a fresh clone of f234657 with `CI=true`
and an empty `HOME` printed `22 passed, 0 failed`; the commits after it
change records and documents only.

## Tools

- `signoff`, the machine's sign-off command (`signoff help` lists its
  checks). Only its SIGNOFF PASS counts, and the project keeps no copy or
  wrapper of its checks.
- OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
  Verilator 5, Icarus Verilog and KLayout.
- The sky130A PDK in `$PDK_ROOT` with `sky130_fd_sc_hd` and
  `sky130_sram_macros`.
- Python 3.11 (standard library only) for the reference model, and a Python
  with the `klayout` module (`$PYTHON_EXE`) for the GDS antenna check.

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
| `make vpu_top-final` | The top to GDS through its ECO rounds 1 to 8, after the quad's views |
| `make flat-timing`, `make check-ir`, `make check-channels` | Flat timing of the top with its quads, summed IR drop, channels |
| `make check-antenna-quad`, `make check-antenna-top` | The GDS antenna check of each level, the macros' own metal included (`build/ownchk/antenna`) |
| `make vpu_top-antenna` | The top's antenna closure after `vpu_top-final`: check, ECO rounds 9 to 11 at the macro pins it names, finish again; two passes |
| `make quad-rf-map` | The quad's placement with the register files and the global route's overflow marked |
| `make bench-review` | Directed runs of the claim-timing review |
| `python3 model/make_cases.py` | Regenerates `tests/cases/` from the reference model |

## Release 1.3

Release 1.3 is the clean run of [make_signoff_12](runs/make_signoff_12.rst):
a fresh clone of f234657 ran `make signoff SIGNOFF_ARGS=--record` on
2026-12-26 (quad flow at 3 threads to global route and 8 after it, top at
6), the antenna closure included; the release commands and `make handoff`
then ran in the same folder. The commit that records it adds only records
and documents to f234657.

| Level | `make signoff` | `signoff run --release` |
|---|---|---|
| `vpu_quad` | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed, record 17/17 |
| `vpu_top` | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 32 passed, record 17/17, goals 2/2 |

The own checks passed, the GDS antenna check among them (no failing
conductor on either level, on any metal, contact or via layer), and `make
handoff` wrote 31 files, both levels marked signed off.

## Release 1.2

Tag `v1.2` is commit d0d54d2. A fresh clone built the quad at fbfb66e, whose
quad inputs are the same, and `make signoff SIGNOFF_ARGS=--record` built the
top and ran the sign-off of both levels and the own checks on 2026-12-25
(quad flow at 3 threads to global route and 8 after it, top at 6,
[make_signoff_11](runs/make_signoff_11.rst)). The clone was then brought to
d0d54d2, which adds only the records, documents and routed picture, and
the release commands and `make handoff` ran there.

| Level | `make signoff` | `signoff run --release` |
|---|---|---|
| `vpu_quad` | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed, record 17/17 |
| `vpu_top` | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 32 passed, record 17/17, goals 2/2 |

The own checks passed and `make handoff` wrote 31 files. The top was built
before the project's GDS antenna check, which sign-off does not run; the
same flow, rebuilt at 1833ec9 (no flow input differs from d0d54d2), gives a
top that fails that check at 12 conductors at quad pins
([antenna_gds](runs/antenna_gds.rst)).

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
