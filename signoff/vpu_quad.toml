include = "signoff/vpu_quad.limits.toml"
design = "designs/vpu_quad.json"
# A large block: every tool of the run gets 3 times its default time-out
patience = 3

[files]
synth = "build/vpu_quad/results/1_2_yosys.v"
odb = "build/vpu_quad/results/6_final.odb"
gds = "build/vpu_quad/results/6_final.gds"

# One SDC for both modes; TIMING_MODE sets the clock and holds the test pins.
[[mode]]
name = "func"
sdc = ["constraints/vpu_quad.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/vpu_quad.sdc"]
vars = { TIMING_MODE = "shift" }

# Port budgets of the partition, as constraints/vpu_quad.sdc writes them
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Revised once from flat timing of the routed levels (quad constraint set)
[[timing.port]]
name = ["op_*"]
input_ns = [0.0, 7.5]

[[timing.port]]
name = ["ctl_*"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["quad_id*"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["mem0_*", "mem1_*"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["st_*"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The bench runs the quad where it stands in the top, beside the SRAMs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# A second bench drives the quad's own ports, where the SRAM port registers and the strap
# can be seen: random operation streams and MIMD runs at each of the four positions
[[extra_bench]]
top = "vpu_quad_tb"
files = ["tb/vpu_quad_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# Inputs that the quad does not read
[[allow]]
what = "unread_input"
names = ["ctl_circuit[2]", "ctl_circuit[3]"]
reason = "RING_CIRCUIT gives each quad four bits, of which bits 4q+3 and 4q+2 are stored and have no function (interface, register map); the port carries all four"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the reset bypass of test mode is at the top (reset wrapper), which drives the quad's rst_n; the plan declares the scan ports in the quad's RTL so that its LEF and RTL agree"

# Scan is stitched by the flow; functional mode holds the test pins low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, so the RTL ties scan_out low and leaves scan_in unread"
