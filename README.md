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

The placed top (commit f1e4272): SRAM columns west and east, the four quads
in the middle, standard cells in the logic channels and the south strip. Its
global-route congestion is in `doc/images/vpu_top_congestion.png`.

The specification is `doc/plan.rst` (design, floorplan, clocking) with
`doc/interface.rst` (ports, operation encoding, register map, resets); the
review findings and their tests are in `doc/design_review.rst`, and every run
that decided something is recorded under `runs/`.

## Status

Figures come from the runs named beside them, at the commit given; "open"
means not yet measured. Timing is at ss_100C_1v60 (setup) and ff_n40C_1v95
(hold) with 5% derates and 0.37 ns setup uncertainty. Figures that involve
the SRAM's arcs rest on its typical-only view and are estimates.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Throughput at least 16.0 operations per cycle (`FIGURE ops_per_cycle`) | 16.000 | bench `workload`, 1621ab2 |
| Line bus one beat per cycle each way under any operation stream | 1.000 in and out | bench `mem_heavy`, `line_rate`, 1621ab2 |
| Quad about 16,000 cells | 31,850 in the flow's synthesis (16,452 area-mapped); `RF_DEPTH` 16 | `make quad-synth`, 6ae758c |
| Top about 11,000 cells | 9,339 | top flow synthesis, 4b16d5c |
| Quad utilization starts at 50% | 50.2% placed at 58.1% but did not route (global-route overflow on met2 and met4); now 42%, 475.7 x 947.4 um, global route without overflow | `make quad-cts`, 6ae758c; `runs/quad_route_1.rst` |
| Quad placed WNS within 5% of the period (-0.62 ns) | +0.025 ns, TNS 0 at 50%; -0.052 ns after global route at 42% | `make quad-timing`, 6ae758c; `runs/quad_route_1.rst` |
| Top placed WNS within 5% of the period | +1.523 ns placed on the first floorplan; +0.221 ns after the clock tree on the current one (hold -0.033 ns) | `runs/top_place_2.rst`, 38c26ab; `runs/top_route_1.rst` run 5, f1e4272 |
| Ring ports 8.0 ns in and out | in the quad SDC, unchanged | |
| Plain top channels at most 25 um | 20.24 um vertical central channel; the rows are 166 um apart for crossing nets | `runs/top_route_1.rst`, f1e4272 |
| Outline about 1.3:1 | 2,968.38 x 2,332.96 um (1.27:1), not yet fixed | `runs/top_route_1.rst`, f1e4272 |
| Clock insertion at most 6.0 ns | 4.96 ns at the top's latest register on the first floorplan (estimate, placement parasitics) | `runs/top_place_2.rst`, 38c26ab |
| Neighbouring quads' ring-register skew at most 0.6 ns | 0.162 ns (estimate, placement parasitics) | `make flat-timing FLAT_SOURCE=placed`, a7fb73f |
| Static IR drop at most 3% (1.0% quad, 2.0% top) | open | |
| Mutants: 85% of 30, 70% of 20 in control | top 28/30, 20/20; quad 30/30, 18/20 | `signoff --only mutants`, 6659474 |
| Coverage 90% of lines and branches | top 100% and 99.8%; quad 100% and 100% | `signoff --only coverage`, 6659474 |
| Setup and hold in every mode at both corners, routed | open | |
| DRC and LVS clean | open | |
| Top global route without overflow (review finding DR-11) | 5,668 after ten extra iterations, down from 26,882 | `runs/top_route_1.rst` run 5, f1e4272 |

**Closed:** the specification, the reference model, the RTL of both levels,
the bench with mutants, coverage and a fault per review finding, the
constraints of both levels and both modes, the flow of both levels through
placement on the designed floorplan, placed timing at both levels, and the
project's own four-state, scan-shift and flat-timing scripts.

**Open:** detailed routing, GDS and the whole sign-off run at both levels
(the quad's detailed route, on its earlier pin plan, had 28,565 violations
after its first pass); the top's global route, which still overflows
(review finding DR-11); the top's scan chains; IR drop; flat timing on
routed data; the die outline and RTL freeze. The rows of
`signoff/pending` list every known miss with its figure.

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
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` at both levels, the quad's flow through global placement with its own checks, `signoff run --early` on both levels |
| `make quad-place`, `make quad-cts` | The quad partition through placement or the clock tree (`build/vpu_quad`) |
| `make vpu_top-place` | The top level through placement (`build/vpu_top`), after the quad's views exist |
| `make quad-timing` | Placed timing of the quad at ss_100C_1v60 and ff_n40C_1v95 |
| `python3 model/make_cases.py` | Regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` holds everything that is made; nothing in it is committed. `make ci`
on a fresh clone of commit f1e4272 with an empty `HOME` printed
`10 passed, 0 failed` in about ten minutes on 15 cores.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `vpu_pkg.sv`, `lib/` (clock gate, synchronizers, SRAM wrapper), `quad/`, `top/` |
| `tb/` | The self-checking top-level testbench |
| `model/` | Reference model, RV32I assembler and case generator |
| `tests/` | `cases/` (generated bench cases and the flow checks' inputs), `faults/` (patches that take out each review fix) |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | ORFS configuration and Tcl hooks per block |
| `scripts/` | CI driver and the floorplan target check |
| `signoff/` | Sign-off configurations and the locked limits |
| `designs/` | Design descriptions that sign-off reads |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and records |
