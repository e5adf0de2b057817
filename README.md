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
| Quad about 16,000 cells (ceiling 32,000) | 31,850 in the flow's synthesis (16,452 area-mapped); 34,304 after global route with scan, repair and antenna diodes | `make quad-synth`, 6ae758c; `runs/quad_route_2.rst`, bec6821 |
| Top about 11,000 cells (ceiling 22,000) | 9,339 in synthesis | top flow synthesis, 4b16d5c |
| Quad utilization starts at 50% | 50% did not route; built at 42% (480.6 x 957.3 um), 52% after global route | `runs/quad_route_1.rst`; `runs/quad_route_2.rst`, bec6821 |
| Quad timing at global route | +0.012 ns setup, +0.057 ns hold (flow's margins 0.05 ns) | `runs/quad_route_2.rst`, bec6821 |
| Top timing after the clock tree, with scan | +0.043 ns setup, +0.050 ns hold (func, placement parasitics); `signoff run --early` on the placed top passes lock, sdc, constrained, exceptions and placement | `make vpu_top-timing TOP_TIMING_STAGE=4_cts`, f185395 |
| Ring ports 8.0 ns in and out | in the quad SDC, unchanged | |
| Plain top channels at most 25 um | 20.24 um vertical and 21.95 um horizontal arm of the cross (`make check-channels`) | `runs/top_route_2.rst`, bec6821 |
| Outline about 1.3:1, fixed at RTL freeze | 3,088.38 x 2,362.88 um, 7.30 mm2, 1.31:1 (derivation in `doc/plan.rst`) | bec6821 |
| Clock insertion at most 6.0 ns | 5.592 ns at the latest register (`u_sram_2_1.read_data[28]`) at ss_100C_1v60 (estimate, clock-tree databases with placement parasitics) | `make flat-timing FLAT_SOURCE=placed`, f185395 |
| Neighbouring quads' ring-register skew at most 0.6 ns | 0.083 ns (estimate, same run) | `make flat-timing FLAT_SOURCE=placed`, f185395 |
| Flat timing in all four contexts | placed estimate: inside each quad +0.589 ns setup and +0.081 ns hold; ring hops +5.229 ns setup and +0.669 ns hold; fails: -0.859 ns setup into `scan_out[5]` and -1.281 ns hold from `scan_in[1]`, both in func (`signoff/pending`); not yet on routed data | `make flat-timing FLAT_SOURCE=placed`, f185395 |
| Static IR drop at most 3% (1.0% quad, 2.0% top) | open (`make check-ir` adds both levels once sign-off has run) | |
| Mutants: 85% of 30, 70% of 20 in control | top 28/30, 20/20; quad 30/30, 18/20 | `signoff --only mutants`, 6659474 |
| Coverage 90% of lines and branches | top 100% and 99.8%; quad 100% and 100% | `signoff --only coverage`, 6659474 |
| Scan: four chains per quad, eight at the top, `host_clk` on its own | quad 4 chains (2,313 flops); top 8 chains, 2,443 top flops with the 16 quad chains, 4 lockups, chain 7 on `host_clk`; shift simulation passes on all eight | `make scan-quad`; `make scan-top`, `runs/top_scan.rst` |
| Top global route without overflow (DR-11) | 408 after ten extra iterations without scan; 1,337 left at the end with scan, routed on (`-allow_congestion`) | `runs/top_route_2.rst`, bec6821, f185395 |
| Quad detailed route clean | 28 violations after 20 passes, not finished (19 in one dense spot of PE 0's register file, 9 gated clocks on the rails) | `runs/quad_route_2.rst`, bec6821 |
| Setup and hold in every mode at both corners, routed | open | |
| DRC and LVS clean | open | |

**Closed:** the specification, the reference model, the RTL of both levels
(frozen), the bench with mutants, coverage and a fault per review finding,
the MIMD run at `RF_DEPTH` = 8 (DR-19), the constraints of both levels and
both modes, full scan at both levels with shift simulations, the floorplan
with the plain cross of the specification and the fixed die outline, the
quad through global route without overflow, and the project's own
four-state, scan-shift, channel, IR-sum and flat-timing scripts.

**Open:** the quad's detailed route (28 violations left, in one dense spot of
PE 0's register file and on gated clock nets with non-default rules, which
flow/vpu_quad/detail_route.tcl now takes off; the flow now places the quad at
a density of 0.55, judged at global route only), and everything after it: GDS,
the whole sign-off run at both levels, IR drop, flat timing on routed data and
the top's detailed route (its global route ends with overflow at SRAM pins).
The rows of `signoff/pending` list every known miss with its figure.

The design is **not signed off**. Sign-off is the machine's `signoff`
command, and only its SIGNOFF PASS counts; it has not been run whole on
either level yet, because neither level is routed.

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
| `make quad-final`, `make quad-abstract` | The quad partition to GDS (`build/vpu_quad`), and its LEF and one Liberty view per corner, each corner in its own session |
| `make vpu_top-grt`, `make vpu_top-final` | The top level through global route or to GDS (`build/vpu_top`), after the quad's views exist |
| `make quad-timing`, `make vpu_top-timing` | Timing of a stage at ss_100C_1v60 and ff_n40C_1v95 |
| `make scan-quad`, `make scan-top` | Shift simulation through every chain of the placed netlists |
| `make check-channels`, `make check-ir`, `make flat-timing` | Central cross and SRAM columns of the placed top; IR drop of both levels added; flat timing of the top with its four quads |
| `make bench-rf8` | The bench's `mimd` and `simd_arith` runs on a copy of the RTL at `RF_DEPTH` = 8 |
| `python3 model/make_cases.py` | Regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` holds everything that is made; nothing in it is committed. `make ci`
on a fresh clone of commit abbf759 with an empty `HOME` printed
`12 passed, 0 failed` in about 20 minutes on 15 cores.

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
