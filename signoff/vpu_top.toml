include = ["signoff/vpu_top.limits.toml", "signoff/vpu_top.faults.toml"]
design = "designs/vpu_top.json"
# A large block: every tool of the run gets 4 times its default time-out
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/vpu_top.sdc"]
vars = { VPU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/vpu_top.sdc"]
vars = { VPU_MODE = "shift" }

[files]
synth = "build/vpu_top/results/1_synth.v"
odb = "build/vpu_top/results/6_final.odb"
gds = "build/vpu_top/results/6_final.gds"

# The layout is built with these run-time LEF copies, which add an antenna gate
# area to every input pin, and the port diode's diffusion to every quad input
# except clk (flow/vpu_top/rules.mk).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/vpu_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "vpu_quad"
lef = "build/vpu_top/views/vpu_quad.lef"
gds = "build/vpu_quad/results/6_final.gds"
lib = { slow = "build/vpu_quad/results/vpu_quad_slow.lib", typical = "build/vpu_quad/results/vpu_quad_typical.lib", fast = "build/vpu_quad/results/vpu_quad_fast.lib" }

[[timing.macro_pin]]
name = ["u_sram_*.u_macro/addr0*", "u_sram_*.u_macro/addr1*", "u_sram_*.u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, the edge of its characterised range, which no driving cell meets; they are held to the SDC's 0.75 ns"

# Ports the locked budgets leave open: drivers and loads, status and scan, and
# the functional ports in shift, which keep their func shares of the 50 ns period.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["stat_*"]
modes = ["func"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["op_*", "stat_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["lin_*", "lout_*", "cfg_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.host_request"]
reason = "request level of the four-phase handshake, host_clk to clk (u_request_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.clk_ack"]
reason = "acknowledge level of the four-phase handshake, clk to host_clk (u_ack_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_we", "u_cfg_port.held_addr", "u_cfg_port.held_wdata"]
reason = "held on host_clk from the request until the acknowledge returns, and for the first host_clk cycle of a host reset; used on clk only by an access, which starts while the synchronized request is high and ends one clk cycle later"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.clk_rdata"]
reason = "loaded on clk with the acknowledge and held until the request falls; taken on host_clk only once the synchronized acknowledge is high"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "host_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through two-stage synchronizers (u_core_reset, u_host_reset)"

[[crossing]]
scheme = "reset"
from = ["u_host_reset.stage2"]
modes = ["func"]
reason = "the host side's synchronized reset, host_clk to clk: asserts the clk side of the register port asynchronously and is released there through u_host_reset_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "host_rst_n"]
modes = ["shift"]
reason = "scan_mode routes both reset pins around their synchronizers to every register they clear; the tester holds them high while shifting"

# Scan data in func
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_chain_head[*].g_lockup.u_lockup.data_out"]
modes = ["func"]
reason = "scan data pins, false-pathed in func: with scan_en held low (case analysis, bench assertion) the head lockup latches feed only scan inputs that the first flops do not select; timed in shift, where they are captured"

# The chip connects the top grid at both ends of its met5 straps. Every fourth
# strap of each net is fed here, about every 109 um up the die.
[power]
sources.VDD = [
  ["met5", 12.0, 38.08], ["met5", 2938.01, 38.08], ["met5", 12.0, 146.88], ["met5", 2938.01, 146.88],
  ["met5", 12.0, 255.68], ["met5", 2938.01, 255.68], ["met5", 12.0, 364.48], ["met5", 2938.01, 364.48],
  ["met5", 12.0, 473.28], ["met5", 2938.01, 473.28], ["met5", 12.0, 582.08], ["met5", 2938.01, 582.08],
  ["met5", 12.0, 690.88], ["met5", 2938.01, 690.88], ["met5", 12.0, 799.68], ["met5", 2938.01, 799.68],
  ["met5", 12.0, 908.48], ["met5", 2938.01, 908.48], ["met5", 12.0, 1017.28], ["met5", 2938.01, 1017.28],
  ["met5", 12.0, 1126.08], ["met5", 2938.01, 1126.08], ["met5", 12.0, 1234.88], ["met5", 2938.01, 1234.88],
  ["met5", 12.0, 1343.68], ["met5", 2938.01, 1343.68], ["met5", 12.0, 1452.48], ["met5", 2938.01, 1452.48],
  ["met5", 12.0, 1561.28], ["met5", 2938.01, 1561.28], ["met5", 12.0, 1670.08], ["met5", 2938.01, 1670.08],
  ["met5", 12.0, 1778.88], ["met5", 2938.01, 1778.88], ["met5", 12.0, 1887.68], ["met5", 2938.01, 1887.68],
  ["met5", 12.0, 1996.48], ["met5", 2938.01, 1996.48], ["met5", 12.0, 2105.28], ["met5", 2938.01, 2105.28],
  ["met5", 12.0, 2214.08], ["met5", 2938.01, 2214.08],
]
sources.VSS = [
  ["met5", 12.0, 24.48], ["met5", 2938.01, 24.48], ["met5", 12.0, 133.28], ["met5", 2938.01, 133.28],
  ["met5", 12.0, 242.08], ["met5", 2938.01, 242.08], ["met5", 12.0, 350.88], ["met5", 2938.01, 350.88],
  ["met5", 12.0, 459.68], ["met5", 2938.01, 459.68], ["met5", 12.0, 568.48], ["met5", 2938.01, 568.48],
  ["met5", 12.0, 677.28], ["met5", 2938.01, 677.28], ["met5", 12.0, 786.08], ["met5", 2938.01, 786.08],
  ["met5", 12.0, 894.88], ["met5", 2938.01, 894.88], ["met5", 12.0, 1003.68], ["met5", 2938.01, 1003.68],
  ["met5", 12.0, 1112.48], ["met5", 2938.01, 1112.48], ["met5", 12.0, 1221.28], ["met5", 2938.01, 1221.28],
  ["met5", 12.0, 1330.08], ["met5", 2938.01, 1330.08], ["met5", 12.0, 1438.88], ["met5", 2938.01, 1438.88],
  ["met5", 12.0, 1547.68], ["met5", 2938.01, 1547.68], ["met5", 12.0, 1656.48], ["met5", 2938.01, 1656.48],
  ["met5", 12.0, 1765.28], ["met5", 2938.01, 1765.28], ["met5", 12.0, 1874.08], ["met5", 2938.01, 1874.08],
  ["met5", 12.0, 1982.88], ["met5", 2938.01, 1982.88], ["met5", 12.0, 2091.68], ["met5", 2938.01, 2091.68],
  ["met5", 12.0, 2200.48], ["met5", 2938.01, 2200.48],
]

# Register port write data that no register holds
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every register of the map is at most 16 bits wide and ignores the upper half of a write (interface, register map: unused bits read zero); the port keeps the 32-bit width of the host bus"

# Scan lockups, between two quads in the RTL and after a quad in the flow
[[allow]]
what = "latch"
names = ["u_west_lockup*", "u_east_lockup*", "g_chain_head*", "scan_lockup_*"]
reason = "dlxtn lockup latches where a scan chain enters its first quad from scan_in (g_chain_head) or passes from one quad into another (u_west_lockup, u_east_lockup), both in the RTL, or from a quad into top flops (scan_lockup_*, added by the flow); open while clk is low, they hold each shifted bit for half a cycle"

# The top flops are stitched by the flow; functional mode holds the test pins low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL runs each chain from scan_in through its quad chains to scan_out; the flow splices the top's own flops in between the end of that segment and scan_out after synthesis, which rewires scan_out and, on the chains of top flops alone, scan_in"
