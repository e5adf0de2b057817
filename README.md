# Owatonna-VPU

Owatonna-VPU is the vision processor array of an automotive rear-camera chip:
16 processing elements (PEs) that execute one 64-bit SIMD operation per cycle
on a strip of image columns each, and that fold into four RV32I cores, one per
quad, on a broadcast START. A two-stage ring carries neighbour pixels in SIMD
mode and messages in MIMD mode, and a line-transfer unit moves camera lines
between the chip's 64-bit line bus and eight 512x32 SRAMs. It is built in
sky130 (sky130hd cells) at 81 MHz as two levels: the hardened quad partition
`vpu_quad`, placed four times, and the top level `vpu_top`.

![Placed top level](doc/images/vpu_top_placed.png)

The placed top with scan (commit f185395, `runs/top_route_2.rst`): SRAM
columns at the west and east edges, 360 um logic channels, the four quads in
the middle with the plain 20 um cross between them, and the south strip with
the front end and the crossing repeaters. Its global-route congestion is in
`doc/images/vpu_top_congestion.png`.

![Routed quad](doc/images/vpu_quad_routed.png)

The routed quad partition, 480.6 x 957.3 um (`runs/quad_route_3.rst`, flow of
commit abbf759, drawn by `make quad-image`): met1 blue, met2 red, met3 green,
met4 ochre with the vertical power straps; memory, broadcast, control and
scan pins on the west edge, ring A north, ring B east, the clock at the
north-east corner.

The specification is `doc/plan.rst` (design, floorplan, clocking, die outline)
with `doc/interface.rst` (ports, operation encoding, register map, resets); the
review findings and their tests are in `doc/design_review.rst`, and every run
that decided something is recorded under `runs/`.

## Status

Figures come from the runs named beside them, at the commit given; "open"
means not yet measured. Timing is at ss_100C_1v60 (setup) and ff_n40C_1v95
(hold) with 5% derates and 0.37 ns setup uncertainty. Figures that involve
the SRAM's arcs rest on its typical-only view and are estimates. The RTL is
frozen at commit 6659474 (`runs/rtl_freeze.rst`).

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Throughput at least 16.0 operations per cycle (`FIGURE ops_per_cycle`) | 16.000 | bench `workload`, 1621ab2 |
| Line bus one beat per cycle each way under any operation stream | 1.000 in and out | bench `mem_heavy`, `line_rate`, 1621ab2 |
| Quad about 16,000 cells (ceiling 32,000) | 31,850 in the flow's synthesis (16,452 area-mapped); routed: 40,793 instances, of them 5,984 taps and 785 antenna diodes | `make quad-synth`, 6ae758c; `runs/quad_route_3.rst`, flow of abbf759 |
| Top about 11,000 cells (ceiling 22,000) | 9,339 in synthesis | top flow synthesis, 4b16d5c |
| Quad utilization starts at 50% | 50% did not route; built at 42% (480.6 x 957.3 um), 52.2% routed (236,447 um2) | `runs/quad_route_1.rst`; `runs/quad_route_3.rst`, abbf759 |
| Quad detailed route clean | 0 violations after 17 passes and two antenna rounds (785 diodes in all); sign-off's drc (236 KLayout rules), lvs, antenna and routing checks pass | `runs/quad_route_3.rst`; `signoff run`, 1e0236c |
| Quad setup and hold, routed, both modes, slow and fast | hold +0.062 ns (ff_n40C_1v95); setup -0.852 ns in func at ss_100C_1v60 (`quad_id[1]` into `g_pe[2]`'s operand register, 92 endpoints), -0.242 ns `quad_id[0]` to `ring_a_out[11]`; shift passes; 40 pins over slew, 9 over load at the slow corner (`signoff/pending`) | `signoff run`, 1e0236c |
| Quad sign-off, whole run | **SIGNOFF OPEN**: 26 checks pass (among them gatesim 24/24, equiv, lvs, drc, antenna, ir, power 15.92 mW, crossings, clocks, sdc, record); open: slack and electrical (above, in `signoff/pending`). The first whole run, before those rows existed, read SIGNOFF FAIL with the same failures and wrote `runs/signoff.csv` (`--record`) | `make signoff-quad`, 7cc34fd; `--record` run at 1e0236c |
| Quad static IR drop at most 1.0% | 0.013% on VDD, 0.009% on VSS, fed at its 17 and 18 met4 pin shapes | `signoff run`, 1e0236c |
| Top timing after the clock tree, with scan | +0.043 ns setup, +0.050 ns hold (func, placement parasitics); `signoff run --early` on the placed top passes lock, sdc, constrained, exceptions and placement | `make vpu_top-timing TOP_TIMING_STAGE=4_cts`, f185395 |
| Top global route without overflow (DR-11) | 1,068 units after ten iterations, routed on (`-allow_congestion`); the detailed router absorbed it | `runs/top_route_3.rst`, 67df93e |
| Top detailed route clean | 0 violations after 24 passes (2 h 30 min on 6 threads); the stock antenna repair then added 3,904 diodes and its reroute restarted from 36,580 violations, so the run was stopped: no routed database, no GDS | `runs/top_route_3.rst`, 67df93e |
| Ring ports 8.0 ns in and out | in the quad SDC, unchanged | |
| Plain top channels at most 25 um | 20.24 um vertical and 21.95 um horizontal arm of the cross (`make check-channels`) | `runs/top_route_2.rst`, bec6821 |
| Outline about 1.3:1, fixed at RTL freeze | 3,088.38 x 2,362.88 um, 7.30 mm2, 1.31:1 (derivation in `doc/plan.rst`) | bec6821 |
| Clock insertion at most 6.0 ns | 5.592 ns at the latest register (`u_sram_2_1.read_data[28]`) at ss_100C_1v60 (estimate, clock-tree databases with placement parasitics) | `make flat-timing FLAT_SOURCE=placed`, f185395 |
| Neighbouring quads' ring-register skew at most 0.6 ns | 0.083 ns (estimate, same run) | `make flat-timing FLAT_SOURCE=placed`, f185395 |
| Flat timing in all four contexts | placed estimate: inside each quad +0.589 ns setup and +0.081 ns hold; ring hops +5.229 ns setup and +0.669 ns hold; fails: -0.859 ns setup into `scan_out[5]` and -1.281 ns hold from `scan_in[1]`, both in func (`signoff/pending`); not on routed data (the top is not routed) | `make flat-timing FLAT_SOURCE=placed`, f185395 |
| Static IR drop of both levels at most 3% | open: the top has no sign-off report (`make check-ir` reads the quad's) | |
| Mutants: 85% of 30, 70% of 20 in control | top 28/30, 20/20; quad 30/30, 18/20 | `signoff --only mutants`, 6659474 |
| Coverage 90% of lines and branches | top 100% and 99.8%; quad 100% and 100% | `signoff --only coverage`, 6659474 |
| Scan: four chains per quad, eight at the top, `host_clk` on its own | quad 4 chains (2,313 flops); top 8 chains, 2,443 top flops with the 16 quad chains, 4 lockups, chain 7 on `host_clk`; shift simulation passes on all eight | `make scan-quad`; `make scan-top`, `runs/top_scan.rst` |
| Top setup and hold, routed; top DRC and LVS | open (not routed) | |

**Closed:** the specification, the reference model, the RTL of both levels
(frozen), the bench with mutants, coverage and a fault per review finding,
the MIMD run at `RF_DEPTH` = 8 (DR-19), the constraints of both levels and
both modes, full scan at both levels with shift simulations, the floorplan
with the plain cross of the specification and the fixed die outline, the
quad routed to GDS with sign-off's drc, lvs, antenna, ir and gatesim checks
passing, and the project's own four-state, scan-shift, channel, IR-sum and
flat-timing scripts.

**Open:** the quad's setup (-0.852 ns from the `quad_id` straps) and its
slew and load misses at the slow corner, which the ECO stage
(`make quad-eco`, flow/common/eco.tcl) repaired and routed clean but whose
database then failed the finish step's power connectivity check; the top's
routed database (its route reached zero violations and was undone by the
stock antenna repair), and with it the top's GDS, its whole sign-off run,
the IR sum of both levels and flat timing on routed data. The rows of
`signoff/pending` list every known miss with its figure.

The design is **not signed off**. Sign-off is the machine's `signoff`
command, and only its SIGNOFF PASS counts; it has run whole on the quad
(SIGNOFF OPEN, above) and not yet on the top.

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
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` at both levels, the quad's flow through global placement with its own checks, `signoff run --early` on both levels, the four-state simulation, the `RF_DEPTH` = 8 run and the IR-sum check, each own check with its failing input |
| `make signoff` | Every level from the committed files to GDS, `signoff run` on both levels, then the own checks (flat timing, four-state, scan shift at both levels, channels, IR sum) |
| `make quad-final`, `make quad-abstract` | The quad partition to GDS (`build/vpu_quad`; the ECO stage `make quad-eco` stands apart, see Open), and its LEF and one Liberty view per corner, each corner in its own session |
| `make vpu_top-grt`, `make vpu_top-final` | The top level through global route or to GDS (`build/vpu_top`; the ECO stage `make vpu_top-eco` stands apart), after the quad's views exist |
| `make signoff-quad`, `make signoff-top` | `signoff run` on one level (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make quad-timing`, `make vpu_top-timing` | Timing of a stage at ss_100C_1v60 and ff_n40C_1v95 |
| `make scan-quad`, `make scan-top` | Shift simulation through every chain of the placed netlists |
| `make check-channels`, `make check-ir`, `make flat-timing` | Central cross and SRAM columns of the placed top; IR drop of both levels added; flat timing of the top with its four quads |
| `make bench-rf8` | The bench's `mimd` and `simd_arith` runs on a copy of the RTL at `RF_DEPTH` = 8 |
| `python3 model/make_cases.py` | Regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` holds everything that is made; nothing in it is committed. `make ci`
on a fresh clone of commit ada4727 with an empty `HOME` printed
`12 passed, 0 failed` in about 16 minutes on 15 cores (the later commit
changes only `README.md`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `vpu_pkg.sv`, `lib/` (clock gate, synchronizers, SRAM wrapper), `quad/`, `top/` |
| `tb/` | The self-checking top-level testbench |
| `model/` | Reference model, RV32I assembler and case generator |
| `tests/` | `cases/` (generated bench cases and the flow checks' inputs), `faults/` (patches that take out each review fix), `scan/`, `fourstate/`, `ir/`, `rf8/` (own checks and their bad inputs) |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | ORFS configuration and Tcl hooks per block |
| `scripts/` | CI driver, the floorplan target check, the channel and IR-sum checks, flat timing |
| `signoff/` | Sign-off configurations and the locked limits |
| `designs/` | Design descriptions that sign-off reads |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and records |
