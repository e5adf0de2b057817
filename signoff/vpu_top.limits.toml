# vpu_top, the array's top level with four vpu_quad instances and eight SRAMs: limits from the specification.
kind = "block"
kit = "sky130hd"
cells = 22000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.345
uncertainty_ns = [0.05, 0.37]

[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["lin_*", "lout_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[[goal]]
figure = "bench_ops_per_cycle"
min = 16.0

# Die outline fixed at RTL freeze: the quad at 50% utilization in the floorplan
# of the frozen design gives 3,008.5 x 2,285.3 um (1.32:1).
[[goal]]
figure = "die_area_um2"
max = 6876000
