# Owatonna-VPU

Owatonna-VPU is the vision processor array of an automotive rear-camera chip:
16 processing elements (PEs) that execute one 64-bit SIMD operation per cycle
on a strip of image columns each, and that fold into four RV32I cores, one per
quad, on a broadcast START. A two-stage ring carries neighbour pixels in SIMD
mode and messages in MIMD mode, and a line-transfer unit moves camera lines
between the chip's 64-bit line bus and eight 512x32 SRAMs. It is built in
sky130 (sky130hd cells) at 81 MHz as two levels: the hardened quad partition
`vpu_quad`, placed four times, and the top level `vpu_top`.

![Routed top level](doc/images/vpu_top_routed.png)

The routed top (`runs/top_route_4.rst`, flow of commit c0f3363, picture from
the flow's final report): SRAM columns at the west and east edges, the 360 um
logic channels with their vertical buses (met2, met4) beside the four quads,
the plain cross between the quads, and the south strip with the front end.
The placed top and its global-route congestion are in
`doc/images/vpu_top_placed.png` and `doc/images/vpu_top_congestion.png`.

![Routed quad](doc/images/vpu_quad_routed.png)

The routed quad partition, 480.6 x 957.3 um (`runs/quad_route_3.rst`, flow of
commit abbf759, drawn by `make quad-image`; the ECO of `runs/quad_route_4.rst`
changed 95 cells and rerouted 265 nets of it): met1 blue, met2 red, met3 green, met4
ochre with the vertical power straps; memory, broadcast, control and scan
pins on the west edge, ring A north, ring B east, the clock at the north-east
corner.

The specification is `doc/plan.rst` (design, floorplan, clocking, die outline)
with `doc/interface.rst` (ports, operation encoding, register map, resets); the
review findings and their tests are in `doc/design_review.rst`, and every run
that decided something is recorded under `runs/`.

## Status

Figures come from the runs named beside them, at the commit given; "open"
means not yet measured. Timing is at ss_100C_1v60 (setup) and ff_n40C_1v95
(hold) with 5% derates and 0.37 ns setup uncertainty. Figures that involve
the SRAM's arcs rest on its typical-only view and are estimates. The RTL was
frozen at commit 6659474, and each change since is listed with its reason in
`runs/rtl_freeze.rst`.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Throughput at least 16.0 operations per cycle (`FIGURE ops_per_cycle`) | 16.000 | bench `workload`, 1621ab2; sign-off's bench at both levels, dddaacc |
| Line bus one beat per cycle each way under any operation stream | 1.000 in and 1.000 out in `mem_heavy` and `line_rate`, which keep the line bus busy both ways under a memory-heavy operation stream and check each direction against 1.000 beat per cycle; sign-off's figure `bench_line_beats_per_cycle` is 0.471, the input and output beats per cycle of the sustained `workload` run, which moves only the lines that its program needs | bench `mem_heavy`, `line_rate`, 1621ab2; `workload` in sign-off's bench at both levels, dddaacc |
| Quad about 16,000 cells (sign-off's bar 48,000, 1.5 times the locked 32,000) | 32,889 in sign-off's count of the flow's synthesis (16,452 area-mapped); routed: 34,813 placed cells besides taps | `make signoff-quad`, dddaacc |
| Top about 11,000 cells (sign-off's bar 33,000, 1.5 times the locked 22,000) | 9,339 in synthesis | top flow synthesis, 4b16d5c |
| Quad utilization starts at 50% | 50% did not route; built at 42% (480.6 x 957.3 um), 52.2% routed (229,254 um2 of cells) | `runs/quad_route_1.rst`; `make signoff-quad`, dddaacc |
| Quad detailed route clean | 0 violations (route: 17 passes and two antenna rounds; ECO: 265 nets rerouted, one antenna round); sign-off's drc (236 KLayout rules, no marker), lvs, antenna and routing pass | `runs/quad_route_3.rst`, `runs/quad_route_4.rst`; `make signoff-quad`, dddaacc |
| Quad setup and hold, routed, both modes, slow and fast | setup -0.277 ns in func at ss_100C_1v60 (2 of 5,379 endpoints, from the `quad_id` strap into `g_pe[2]`'s operand register; pending); output setup met; hold +0.062 ns (ff_n40C_1v95); shift meets both; no slew or load miss | `make signoff-quad`, dddaacc |
| Quad sign-off, whole run | **SIGNOFF OPEN**: 26 checks pass (among them electrical, gatesim 24/24, equiv, rtl, lvs, drc, antenna, ir, power 15.93 mW, crossings, clocks, sdc); open: slack (above, in `signoff/pending`); its row of `runs/signoff.csv` was rewritten by this run | `make signoff-quad SIGNOFF_ARGS=--record`, dddaacc |
| Quad static IR drop at most 1.0% | 0.013% on VDD, 0.009% on VSS, fed at its 17 and 18 met4 pin shapes | `make signoff-quad`, dddaacc |
| Top global route without overflow (DR-11) | 666 units after ten iterations, routed on (`-allow_congestion`); the detailed router absorbed it | `runs/top_route_4.rst`, c0f3363 |
| Top detailed route clean | 0 violations after 33 passes (1 h 28 min on 6 threads); sign-off's lvs and routing pass; antenna fails: 1,046 nets (only the 1,176 macro-input diodes; the ECO's antenna round stopped on DRT-1231) | `runs/top_route_4.rst`; `make signoff-top`, dddaacc |
| Top setup and hold, routed | setup -2.912 ns in func at ss_100C_1v60 (202 of 7,354 endpoints, `u_line_out` into `u_issue.quad_op_data` across the central cross); hold -0.080 ns at ff_n40C_1v95 and -0.150 ns at tt (3 endpoints, `u_line_in`); 1,384 slew and 10 load misses at the slow corner, the worst at two clock-tree leaf buffers | `make signoff-top`, dddaacc |
| Top sign-off, whole run | **SIGNOFF OPEN**: 25 checks pass, among them lvs (11 of 11), drc (quads and SRAMs as black boxes, passed at their own level), routing, ir, gatesim (24 of 24), faults (11 of 11), power 166.6 mW (139.7 mW of it in the macros), structure, crossings, sdc, constrained, exceptions, bench, coverage, mutants (28 of 30, control 20 of 20), record; open, each in `signoff/pending`: antenna, electrical, slack, clocks (above), equiv and rtl (the quads' `scan_in`, 'tool:' rows), levels (the quad is open at its own level). The first whole run at dddaacc, before those rows, read SIGNOFF FAIL with the same figures and wrote the top's row of `runs/signoff.csv` | `make signoff-top`, 29351b2 (40 minutes on 8 threads); `--record` run at dddaacc |
| Ring ports 8.0 ns in and out | in the quad SDC, unchanged | |
| Plain top channels at most 25 um | 20.24 um vertical and 21.95 um horizontal arm of the cross (`make check-channels`) | `runs/top_route_2.rst`, bec6821 |
| Outline about 1.3:1, fixed at RTL freeze | 3,088.38 x 2,362.88 um, 7.30 mm2, 1.31:1 (derivation in `doc/plan.rst`) | bec6821 |
| Clock insertion at most 6.0 ns | 5.500 ns at the latest register (`u_line_in.row_address[6]`) at ss_100C_1v60, routed levels with sign-off's extraction | `make flat-timing`, 73d2188 |
| Neighbouring quads' ring-register skew at most 0.6 ns | 0.129 ns at ss_100C_1v60, 0.041 ns at ff_n40C_1v95 (same run) | `make flat-timing`, 73d2188 |
| Flat timing in all four contexts | routed levels: inside each quad +0.092 ns setup and +0.067 ns hold; ring hops +4.514 ns setup and +0.661 ns hold or more; top to quad +0.419 ns setup, quad to top +0.052 ns hold; fails: -1.403 ns setup into `scan_out[1]` and -1.043 ns hold from `scan_in[1]`, both in func (`signoff/pending`) | `make flat-timing`, 73d2188 |
| Static IR drop of both levels at most 3% | VDD 0.013% + 0.386% = 0.399%, VSS 0.009% + 0.433% = 0.441%; the top fed at the 44 met5 points of `power.sources`, each quad at its own met4 pins | `make check-ir` on both sign-off reports, 50e0dfd |
| Mutants: 85% of 30, 70% of 20 in control | top 28/30, 20/20; quad 30/30, 18/20; top after the issue-stage change 29/30, 20/20 | `signoff --only mutants`, 6659474; whole runs at dddaacc; `signoff --only lock,design,bench,coverage,mutants,faults`, cd46d98 |
| Coverage 90% of lines and branches | top 100% and 99.8%; quad 100% and 100%; top after the issue-stage change 100% and 99.8% | `signoff --only coverage`, 6659474; whole runs; cd46d98 |
| Scan: four chains per quad, eight at the top, `host_clk` on its own | quad 4 chains (2,313 flops); top 8 chains, 2,443 top flops with the 16 quad chains, 4 lockups, chain 7 on `host_clk`; the shift simulation of the routed top's netlist passes on all eight | `make scan-quad`; `make scan-top` on the routed top, 73d2188 |

**Closed:** the specification, the reference model, the RTL of both levels
(frozen, with the later changes of `runs/rtl_freeze.rst`), the bench with
mutants, coverage and a fault per review finding, the MIMD run at `RF_DEPTH` = 8 (DR-19), the constraints of both levels and
both modes, full scan at both levels with shift simulations, the floorplan
with the plain cross of the specification and the fixed die outline, both
levels routed to GDS, the whole sign-off run at both levels with its verdict
recorded, the quad's electrical, drc, lvs, antenna, ir and gatesim checks, the
top's drc, lvs, routing, ir and gatesim checks, the IR drop of both levels
added (0.441% at most), flat timing in all four contexts on routed data, and
the project's own four-state, scan-shift, channel, IR-sum and flat-timing
scripts.

**Open** (each in `signoff/pending` with its figure): the quad's setup miss of
0.277 ns from the `quad_id` strap; at the top, 1,046 antenna nets, 1,384 slew
and 10 load misses, setup -2.912 ns and small hold misses, port skew and
clock slew at two clock-tree leaves, all for an ECO with incremental global
routing (the project's ECO cleared the slew misses and took setup to -0.828 ns in its own view, but its reroute of
5,337 nets did not converge, `runs/top_route_4.rst`). Of the 202 setup
endpoints, the 18 into `u_issue.quad_op_data` start in line-unit state that
commit 0e9e3da now registers beside the issue stage; the layout has not been
rebuilt with it, and the next path into that register (-2.60 ns from
`u_op_input.input_op` on the same database) and the other 184 endpoints are
open (`runs/rtl_freeze.rst`). Also open are the scan-port misses of
flat timing in func and two 'tool:' rows: sign-off's equiv and rtl checks
compare the quads' `scan_in` pins, which scan stitching rewires, and
`[[inserted]]` takes only the top's own ports, so the rewiring cannot be
declared (stand-ins: gatesim on the final netlist, the top's shift
simulation). The top RTL now connects the quad chains and stitching adds only
the top's flops, so those pins keep their synthesised sources (`make
scan-pins` on the placed top, in "vpu_top: full scan through the quads",
section "Quad chains in the RTL"). The routed top has not been rebuilt with
that RTL.

The design is **not signed off**. Sign-off is the machine's `signoff`
command, and only its SIGNOFF PASS counts; it has run whole on both levels
and reads SIGNOFF OPEN at both (above).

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
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` at both levels, the quad's flow through global placement with its own checks, `signoff run --early` on both levels, the four-state simulation, the `RF_DEPTH` = 8 run, the claim check and the IR-sum check, each own check with its failing input |
| `make signoff` | Every level from the committed files to GDS, `signoff run` on both levels, then the own checks (flat timing, four-state, scan shift at both levels, channels, IR sum) |
| `make quad-final`, `make quad-abstract` | The quad partition to GDS through its ECO (`build/vpu_quad`, `make quad-eco`), and its LEF and one Liberty view per corner, each corner in its own session |
| `make vpu_top-grt`, `make vpu_top-final` | The top level through global route or to GDS (`build/vpu_top`; the ECO stage `make vpu_top-eco` stands apart), after the quad's views exist; `make vpu_top-finish-only` runs the finish steps alone on a routed database |
| `make signoff-quad`, `make signoff-top` | `signoff run` on one level (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make quad-timing`, `make vpu_top-timing` | Timing of a stage at ss_100C_1v60 and ff_n40C_1v95 |
| `make scan-quad`, `make scan-top` | Shift simulation through every chain of the placed netlists |
| `make check-channels`, `make check-ir`, `make flat-timing` | Central cross and SRAM columns of the placed top; IR drop of both levels added; flat timing of the top with its four quads |
| `make bench-rf8` | The bench's `mimd` and `simd_arith` runs on a copy of the RTL at `RF_DEPTH` = 8 |
| `make bench-claim` | The issue stage and line units beside their frozen versions (commit 6659474) under random streams, with `lout_ready` high and random |
| `python3 model/make_cases.py` | Regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` holds everything that is made; nothing in it is committed. `make ci`
on a fresh clone of commit 244b57e with an empty `HOME` printed
`12 passed, 0 failed` in 16 minutes 19 seconds on 15 cores (the later commits
change only `README.md`, `signoff/pending`, the run records and one comment in the `Makefile`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `vpu_pkg.sv`, `lib/` (clock gate, synchronizers, SRAM wrapper), `quad/`, `top/` |
| `tb/` | The self-checking top-level testbench, and the quad-level bench that sign-off runs with the quad's coverage and mutants |
| `model/` | Reference model, RV32I assembler and case generator |
| `tests/` | `cases/` (generated bench cases and the flow checks' inputs), `faults/` (patches that take out each review fix), `scan/`, `fourstate/`, `ir/`, `rf8/`, `claim/` (own checks and their bad inputs) |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | ORFS configuration and Tcl hooks per block |
| `scripts/` | CI driver, the floorplan target check, the channel and IR-sum checks, flat timing |
| `signoff/` | Sign-off configurations and the locked limits |
| `designs/` | Design descriptions that sign-off reads |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and records |
