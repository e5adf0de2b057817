# vpu_top constraints, modes func and shift

source /opt/signoff/sdc.tcl

# Mode
# Sign-off sets VPU_MODE for each mode. The flow leaves it unset and times func
# with scan_en and scan_mode free, so that shift paths get hold repair as well.
if {[info exists ::VPU_MODE]} {
  set vpu_mode $::VPU_MODE
} elseif {[info exists ::env(VPU_MODE)]} {
  set vpu_mode $::env(VPU_MODE)
} else {
  set vpu_mode flow
}

# Clocks
set host_period 50.0
if {$vpu_mode eq "shift"} {
  set core_period 50.0
} else {
  set core_period 12.345
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name host_clk -period $host_period [get_ports host_clk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
if {$vpu_mode eq "func"} {
  # Functional mode runs with scan and the reset bypass off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$vpu_mode eq "shift"} {
  # Shift runs with scan enabled and both resets bypassing their synchronizers.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# SRAM derate
# The SRAM has a typical view only. Its delay and setup arcs are scaled by the
# typical-to-slow ratio of dfxtp_1 clock to Q at the middle entry of the kit's
# Liberty tables (0.8064 / 0.3697 = 2.18 at ss_100C_1v60), with 10% on top, so
# clock to dout at ss is 0.53 x 2.18 x 1.1 = 1.27 ns. Early arcs take 0.64,
# below the same flop's 0.66 at ff_n40C_1v95, which errs towards hold. The
# result is an estimate, not a characterised view. The flow loads both corners
# in one session and takes the slow factor late and the fast one early.
set sram_scale_slow 2.18
set sram_scale_fast 0.64
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
} else {
  set corner_role flow
}
switch $corner_role {
  slow    { set sram_late [expr {1.1 * $sram_scale_slow}]; set sram_early 0.9 }
  typical { set sram_late 1.1; set sram_early 0.9 }
  fast    { set sram_late 1.1; set sram_early [expr {0.9 * $sram_scale_fast}] }
  default { set sram_late [expr {1.1 * $sram_scale_slow}]; set sram_early [expr {0.9 * $sram_scale_fast}] }
}
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late $sram_late $sram_cells
set_timing_derate -cell_delay -early $sram_early $sram_cells
set_timing_derate -cell_check -late $sram_late $sram_cells

# Slew limit
# The SRAM Liberty limits addr0, addr1 and wmask0 to 0.04 ns, which no cell meets,
# and OpenSTA takes no limit on a pin. The flow reads a copy without it, and every
# net, those pins included, is held to 0.75 ns here.
set_max_transition 0.75 [current_design]

# Port budgets
# Delays count from the mean clock arrival at the top's registers once the tree is built.
set core_clock [at_mean_arrival clk]
set host_clock [at_mean_arrival host_clk]

# Operation link
# The control processor is across the die, so the link keeps 45% of the period each way.
set operation_in [get_ports {op_valid op_data[*]}]
set_input_delay {*}$core_clock -max [expr {0.45 * $core_period}] $operation_in
set_input_delay {*}$core_clock -min 0.0 $operation_in
set_output_delay {*}$core_clock -max [expr {0.45 * $core_period}] [get_ports op_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports op_ready]

# Line bus
set line_in [get_ports {lin_valid lin_last lin_data[*] lout_ready}]
set line_out [get_ports {lin_ready lout_valid lout_last lout_data[*]}]
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $line_in
set_input_delay {*}$core_clock -min 0.0 $line_in
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $line_out
set_output_delay {*}$core_clock -min 0.0 $line_out

# Status
set status_out [get_ports {stat_mimd stat_busy stat_halted[*] stat_trap}]
set_output_delay {*}$core_clock -max [expr {0.45 * $core_period}] $status_out
set_output_delay {*}$core_clock -min 0.0 $status_out

# Register port
set register_in [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$host_clock -max [expr {0.40 * $host_period}] $register_in
set_input_delay {*}$host_clock -min 0.0 $register_in
set_output_delay {*}$host_clock -max [expr {0.40 * $host_period}] $register_out
set_output_delay {*}$host_clock -min 0.0 $register_out

# Scan
# Chains 0 to 6 shift on clk, chain 7 (the host_clk registers) on host_clk.
# scan_en and scan_mode are free in the flow only.
set scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
if {$vpu_mode eq "flow"} {
  set scan_in [concat $scan_in [get_ports {scan_en scan_mode}]]
  # Their clk budget would meet host_clk registers at the 12.345 and 50 ns
  # periods of func, where both controls are constant. In shift both clocks run at 50 ns.
  set_false_path -from [get_ports {scan_en scan_mode}] -to [get_clocks host_clk]
}
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $scan_in
set_input_delay {*}$core_clock -min 0.0 $scan_in
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $scan_out
set_output_delay {*}$core_clock -min 0.0 $scan_out
set_input_delay {*}$host_clock -max [expr {0.40 * $host_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$host_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$host_clock -max [expr {0.40 * $host_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$host_clock -min 0.0 [get_ports {scan_out[7]}]

# The tester samples scan_out only while shifting, and in func scan_en is held
# low (case analysis, and asserted in the bench), so no setup is timed into
# scan_out there. The hold check stays.
# With scan_en low, what scan_in carries reaches only each chain's head lockup
# latch and, behind it, the scan data pins of the first flops, whose
# multiplexers do not select them: nothing from scan_in is captured in func.
# The bench drives scan_in with a pseudo-random pattern throughout its func runs
# and compares every output with the model, so a netlist that took it would fail.
# scan_in is timed in shift, where it is captured. In func its hold into the
# lockup latches stood at -0.070 ns against a setup that the latch's opening
# edge keeps within 0.1 ns at the slow corner (runs/top_route_7.rst).
if {$vpu_mode eq "func"} {
  # scan_out is sampled only while shifting
  set_false_path -setup -to [get_ports {scan_out[*]}]
  # scan_in is captured only while shifting
  set_false_path -from [get_ports {scan_in[*]}]
}

# Resets
# Both resets assert asynchronously. In func they reach only their synchronizers,
# in shift every register they clear, so the assertion is bounded by one core cycle.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n host_rst_n}] $core_period
# Release is timed from the synchronizers' outputs, so the pins carry no hold requirement.
set_false_path -hold -from [get_ports {rst_n host_rst_n}]
# The clk copy of the host reset takes the host side's synchronized reset. It asserts
# asynchronously and is released through its own two stages on clk, so the crossing gets
# the pins' bound and no removal requirement.
set host_reset_out [get_cells {u_host_reset.stage2*}]
set host_reset_clk [get_cells {u_host_reset_clk.stage1* u_host_reset_clk.stage2*}]
set_max_delay -ignore_clock_latency -from $host_reset_out -to $host_reset_clk $core_period
set_false_path -hold -from $host_reset_out -to $host_reset_clk

# Register port crossings
# Each bound is one core period, well inside the two cycles of the capturing
# clock that the handshake leaves between a change and its use.
set request [get_cells {u_cfg_port.host_request*}]
set request_sync [get_cells {u_cfg_port.u_request_sync.stage1*}]
set held [get_cells {u_cfg_port.held_we* u_cfg_port.held_addr* u_cfg_port.held_wdata*}]
set acknowledge [get_cells {u_cfg_port.clk_ack*}]
set acknowledge_sync [get_cells {u_cfg_port.u_ack_sync.stage1*}]
set read_data [get_cells {u_cfg_port.clk_rdata*}]

# The request level enters clk through a two-stage synchronizer.
set_max_delay -ignore_clock_latency -from $request -to $request_sync $core_period
set_false_path -hold -from $request -to $request_sync
# Address, data and direction are held from the request until the acknowledge returns.
set_max_delay -ignore_clock_latency -from $held -to [get_clocks clk] $core_period
set_false_path -hold -from $held -to [get_clocks clk]
# The acknowledge level returns to host_clk through a two-stage synchronizer.
set_max_delay -ignore_clock_latency -from $acknowledge -to $acknowledge_sync $core_period
set_false_path -hold -from $acknowledge -to $acknowledge_sync
# Read data is loaded with the acknowledge and held until the request falls.
set_max_delay -ignore_clock_latency -from $read_data -to [get_clocks host_clk] $core_period
set_false_path -hold -from $read_data -to [get_clocks host_clk]
