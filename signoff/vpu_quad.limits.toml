# vpu_quad, the hardened quad partition: limits from the specification.
# Port budgets of the partition are not locked: they are revised once from flat timing.
kind = "block"
kit = "sky130hd"
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.345
uncertainty_ns = [0.05, 0.37]
