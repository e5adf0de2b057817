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

The last signed-off top, routed (`runs/top_route_4.rst`, flow of commit c0f3363, picture from
the flow's final report): SRAM columns at the west and east edges, the 360 um
logic channels with their vertical buses (met2, met4) beside the four quads,
the plain cross between the quads, and the south strip with the front end.
The placed top and its global-route congestion are in
`doc/images/vpu_top_placed.png` and `doc/images/vpu_top_congestion.png`.

![Routed quad](doc/images/vpu_quad_routed.png)

The last signed-off quad partition, 480.6 x 957.3 um (`runs/quad_route_3.rst`, flow of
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

Figures come from the runs named beside them, at the commit given. Timing is
at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) with 5% derates and 0.37 ns
setup uncertainty. Figures that involve the SRAM's arcs rest on its
typical-only view and are estimates. The RTL was frozen at commit 6659474,
and each change since is listed with its reason in `runs/rtl_freeze.rst`.

Two generations of layout appear below. The **last signed-off databases**
(sign-off at dddaacc and 29351b2, both levels SIGNOFF OPEN) were built before
the closure work of this pass. The **rebuilt levels** carry that work (revised
quad budgets, the claim registered in the issue stage, the quad chains in the
RTL, the top's clock regions, antenna diodes and channel repeaters): the top
is routed without a violation (T4 of `runs/top_route_5.rst`, flow of commit
19f259e), but the rebuilt quad's detailed route stalled at 254 violations
(`runs/quad_route_5.rst`, flow of commit bb4951f), so neither rebuilt level
has a finish step or a sign-off run.

![Rebuilt top, placed](doc/images/vpu_top_rebuilt_placed.png)

The rebuilt top (T4) after placement: SRAM columns west and east, the logic
channels beside the four quads, the plain cross, the broadcast register's
fence beside the operation link in the south strip, and the front end below
the quads. Its global-route congestion is in
`doc/images/vpu_top_rebuilt_congestion.png`.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Throughput at least 16.0 operations per cycle (`FIGURE ops_per_cycle`) | 16.000 | bench `workload`, 1621ab2; sign-off's bench at both levels, dddaacc; top bench after the claim change, cd46d98 |
| Line bus one beat per cycle each way under any operation stream | 1.000 in and 1.000 out in `mem_heavy` and `line_rate`, which keep the line bus busy both ways under a memory-heavy operation stream with lines of a multiple of four beats; sign-off's figure `bench_line_beats_per_cycle` is 0.471, the beats per cycle of the sustained `workload` run, which moves only the lines that its program needs. **Not met** for other line lengths: input lines of 17 to 19 beats stall 15 cycles at 7 line ends, and 5-beat output lines leave 6 idle cycles in 20 beats (DR-29, DR-30, open) | bench `mem_heavy`, `line_rate`, 1621ab2; `workload`, dddaacc; `make bench-review`, ab70f89 |
| Quad about 16,000 cells (sign-off's bar 48,000, 1.5 times the locked 32,000) | 32,889 in sign-off's count of the flow's synthesis (16,452 area-mapped); routed: 34,813 placed cells besides taps; four other recipes tried (`runs/quad_recipes.rst`, pending) | `make signoff-quad`, dddaacc |
| Top about 11,000 cells (sign-off's bar 33,000, 1.5 times the locked 22,000) | 11,843 in the flow's synthesis with each line lane kept whole | top flow synthesis, 03eaea8 |
| Quad utilization starts at 50% | 50% did not route with any recipe; built at 42% (480.6 x 957.3 um), 52% after global route (pending) | `runs/quad_recipes.rst`; `runs/quad_route_5.rst` |
| Quad detailed route clean | last signed-off quad: 0 violations, drc (no marker), lvs, antenna and routing pass; rebuilt quad: stalled at 254 violations after 14 passes, global route without overflow | `make signoff-quad`, dddaacc; `runs/quad_route_5.rst`, bb4951f |
| Quad setup and hold, both modes, slow and fast | last sign-off: -0.277 ns in func from the `quad_id` strap (pending; the constraint set now gives the strap two cycles, cb00785), hold +0.062 ns, shift met, no slew or load miss; rebuilt quad: +0.047 ns setup and +0.050 ns hold after the clock tree, +0.037 ns at global route (flow's view) | `make signoff-quad`, dddaacc; `make quad-timing`, bb4951f |
| Quad sign-off, whole run | **SIGNOFF OPEN** at the last sign-off (26 checks pass, slack open); rebuilt quad not signed off | `make signoff-quad SIGNOFF_ARGS=--record`, dddaacc |
| Quad static IR drop at most 1.0% | 0.013% on VDD, 0.009% on VSS (last sign-off) | `make signoff-quad`, dddaacc |
| Top global route without overflow | last top: 666 units; rebuilt top: 6,330, then 1,418, 297 and 436 units over four placements, none over the quads in the last two (`make vpu_top-congestion`) | `runs/top_route_4.rst`, c0f3363; `runs/top_route_5.rst`, 19f259e |
| Top detailed route clean | rebuilt top T4: 0 violations after 9 passes in 20 minutes on six threads; 59 nets over the antenna ratio in the flow's check (last sign-off: 1,046) | `runs/top_route_5.rst`, 19f259e |
| Top setup and hold | last sign-off: setup -2.912 ns into `u_issue.quad_op_data`, hold -0.080 ns, 1,384 slew and 10 load misses; rebuilt top T4 with its own extraction, func: setup -1.493 ns into `u_line_out.lout_data` (TNS -33.32 ns), hold -0.023 ns, 156 slew and no load misses | `make signoff-top`, dddaacc; `runs/top_route_5.rst`, 19f259e |
| Top sign-off, whole run | **SIGNOFF OPEN** at the last sign-off (lvs 11/11, drc, routing, ir, gatesim 24/24, faults 11/11, power 166.6 mW pass; antenna, electrical, slack, clocks, equiv and rtl open); rebuilt top not signed off, since its finish merges the quad's GDS | `make signoff-top`, 29351b2 and dddaacc |
| Ring ports 8.0 ns in and out | in the quad constraint set, unchanged | |
| Quad budgets revised once from flat timing | op 4.0 to 7.5 ns, ctl 4.0 to 5.5 ns, status 4.0 to 6.5 ns, `quad_id` setup over two cycles, the rest unchanged; table with reasons in `doc/plan.rst` (Ports and budgets) and `runs/quad_budgets.rst` | `make flat-timing` on the routed levels of 73d2188; constraints of 9d0e40b and cb00785 |
| Plain top channels at most 25 um | 20.24 um vertical and 21.95 um horizontal arm of the cross (`make check-channels`) | `runs/top_route_2.rst`, bec6821 |
| Outline about 1.3:1 | 3,088.38 x 2,362.88 um, 7.30 mm2, 1.31:1; the locked goal of 6,876,000 um2 is missed (pending) | bec6821 |
| Clock insertion at most 6.0 ns | rebuilt top: 5.196 ns at the latest register after the tree (placement parasitics), quad clock pins within 0.003 ns; last routed levels: 5.500 ns | `make vpu_top-clock`, 3453608; `make flat-timing`, 73d2188 |
| Neighbouring quads' ring-register skew at most 0.6 ns | 0.129 ns at ss_100C_1v60, 0.041 ns at ff_n40C_1v95 (last routed levels) | `make flat-timing`, 73d2188 |
| Flat timing in all four contexts | last routed levels with the first constraints: -1.403 ns into `scan_out[1]` and -1.043 ns from `scan_in[1]` in func; with the constraints of 9d0e40b on the same data every context passes (+2.591 ns and +0.567 ns there, top to quad +0.419 ns); not run on the rebuilt levels (pending) | `make flat-timing`, 73d2188 |
| Static IR drop of both levels at most 3% | VDD 0.399%, VSS 0.441% (last signed-off levels) | `make check-ir`, 50e0dfd |
| Mutants: 85% of 30, 70% of 20 in control | top 28/30, 20/20; quad 30/30, 19/20 with the quad-level bench (18/20 by the design's bench alone) | `runs/mutant_survivors.rst`, 4b66bc5 |
| Coverage 90% of lines and branches | top 100% and 99.8%; quad 100% and 100% | same runs |
| Scan: four chains per quad, eight at the top, `host_clk` on its own | quad 4 chains (2,313 flops); top 8 chains with the quad chains joined in the RTL through lockups, stitching adds only the top's 2,512 flops on the rebuilt top; `make scan-pins` finds every quad `scan_in` with its synthesised source | `make scan-top`, 73d2188; rebuilt top placement, 3453608 |
| Review of the changed claim timing | 10 cases: 7 hold in the RTL (plan text amended), 3 open with failing runs (DR-29, DR-30, DR-33) | `make bench-review`, ab70f89 |

**Closed:** the specification with the revised quad budgets, the reference
model, the RTL of both levels (frozen, with the later changes of
`runs/rtl_freeze.rst`), the bench with mutants, coverage and a fault per
review finding, the review of the changed claim timing with a directed run per
case, the constraints of both levels and both modes, full scan at both levels
with the quad chains in the top RTL, the floorplan with the plain cross, the
rebuilt top's placement, clock tree by regions and detailed route, and the
project's own checks (four-state, scan shift, scan pins, channels, IR sum,
flat timing, claim check, review runs), each seen to fail on a bad input.

**Open** (each in `signoff/pending` with its figure): the rebuilt quad's
detailed route (254 violations, register files too dense at 0.55), hence no
rebuilt GDS at either level and no sign-off of the rebuilt levels; the
rebuilt top's `lout_data` path (-1.493 ns), 156 slews, 59 antenna nets and its
ECO, which stops on a pin without access point (DRT-1231); the quad's size
and 50% start and the die goal; three review findings on line lengths that
are not a multiple of four beats and on zero-beat lines (DR-29, DR-30, DR-33);
the two 'tool:' rows of sign-off's equiv and rtl checks, which only a new
sign-off run of the top can close.

The design is **not signed off**. Sign-off is the machine's `signoff`
command, and only its SIGNOFF PASS counts; its last whole runs read SIGNOFF
OPEN at both levels. No release is tagged: `v1.0` needs a clean `make signoff`
and `make handoff` run of one commit, and no level of the present flow has a
finished database.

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
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` at both levels, the quad's flow through global placement with its own checks, `signoff run --early` on both levels, the four-state simulation, the `RF_DEPTH` = 8 run, the claim check, the review runs' bad inputs and the IR-sum check, each own check with its failing input |
| `make signoff` | Every level from the committed files to GDS, `signoff run` on both levels, then the own checks (flat timing, four-state, scan shift at both levels, channels, IR sum) |
| `make quad-final`, `make quad-abstract` | The quad partition to GDS through its ECO (`build/vpu_quad`, `make quad-eco`), and its LEF and one Liberty view per corner, each corner in its own session |
| `make vpu_top-grt`, `make vpu_top-final` | The top level through global route or to GDS (`build/vpu_top`; the ECO stage `make vpu_top-eco` stands apart), after the quad's views exist; `make vpu_top-finish-only` runs the finish steps alone on a routed database |
| `make signoff-quad`, `make signoff-top` | `signoff run` on one level (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make quad-timing`, `make vpu_top-timing` | Timing of a stage at ss_100C_1v60 and ff_n40C_1v95 |
| `make scan-quad`, `make scan-top` | Shift simulation through every chain of the placed netlists |
| `make check-channels`, `make check-ir`, `make flat-timing` | Central cross and SRAM columns of the placed top; IR drop of both levels added; flat timing of the top with its four quads |
| `make bench-rf8` | The bench's `mimd` and `simd_arith` runs on a copy of the RTL at `RF_DEPTH` = 8 |
| `make bench-claim` | The issue stage and line units beside their frozen versions (commit 6659474) under random streams, with `lout_ready` high and random |
| `make bench-review`, `make bench-review-fails` | The directed runs of the claim-timing review (`tb/line_claim_tb.sv`); three fail on open findings. The second applies each bad input of `tests/review/` and requires its run to fail |
| `python3 model/make_cases.py` | Regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` holds everything that is made; nothing in it is committed. `make ci`
on a fresh clone of commit a823a47 with an empty `HOME` printed
`14 passed, 0 failed` in 15 minutes 1 second on 15 cores (the later commits
change only `README.md`, `doc/integration.rst` and the run records).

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
