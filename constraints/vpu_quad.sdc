# vpu_quad: one constraint set for all four placements of the quad

source /opt/signoff/sdc.tcl

# Mode: func and shift are sign-off modes. Without TIMING_MODE the flow times one
# mode with both scan inputs free, so shift paths get hold repair at the func clock.
if {[info exists ::TIMING_MODE]} {
    set timing_mode $::TIMING_MODE
} elseif {[info exists ::env(TIMING_MODE)]} {
    set timing_mode $::env(TIMING_MODE)
} else {
    set timing_mode flow
}
if {$timing_mode ni {flow func shift}} {
    error "vpu_quad.sdc: unknown TIMING_MODE $timing_mode"
}

# Clock
if {$timing_mode eq "shift"} {
    set clock_period 50.0
} else {
    set clock_period 12.345
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.37 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Test pins per mode
# Held by case analysis in sign-off only. scan_mode selects the test behaviour and scan_en
# the shift path and the clock gates' test enable.
if {$timing_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$timing_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
# The quad's timing view leaves the clock driver out, because write_timing_model
# would add its delay to every arc and hide hold misses at the top.
if {[info exists ::abstract_view] && $::abstract_view} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [delete_from_list [all_inputs] [get_ports clk]]
} else {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the quad's registers
set outside [at_mean_arrival clk]

# Budget sets
# The first set was derived from the floorplan. The revised set rests on flat
# timing of the routed levels, where the broadcast, ctl_* and st_* crossed the
# die in more than their first share. The revised set is in force, and
# QUAD_BUDGETS=first selects the first one.
set first_budgets {op 4.0 control 4.0 reset 4.0 read_data 3.5 memory 5.0 status 4.0}
set revised_budgets {op 7.5 control 5.5 reset 4.0 read_data 3.5 memory 5.0 status 6.5}
if {[info exists ::env(QUAD_BUDGETS)] && $::env(QUAD_BUDGETS) eq "first"} {
    set budget $first_budgets
} elseif {![info exists ::env(QUAD_BUDGETS)] || $::env(QUAD_BUDGETS) eq "revised"} {
    set budget $revised_budgets
} else {
    error "vpu_quad.sdc: unknown QUAD_BUDGETS $::env(QUAD_BUDGETS)"
}

# Ring A and B: 8.0 ns each way, fixed by the specification and never moved at a
# rebudget. A hop is register to register through both quads' boundary switches.
set ring_inputs [get_ports {ring_a_in ring_b_in ring_a_out_credit ring_b_out_credit}]
set ring_outputs [get_ports {ring_a_out ring_b_out ring_a_in_credit ring_b_in_credit}]
set_input_delay {*}$outside -max 8.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max 8.0 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

# Broadcast: the top's issue register sits in the south strip, up to about
# 1.5 mm of repeated wire from the upper quads.
set broadcast [get_ports {op_valid op_data}]
set_input_delay {*}$outside -max [dict get $budget op] $broadcast
set_input_delay {*}$outside -min 0.0 $broadcast

# Memory ports
# Read data from the top's read register in the logic channel beside the quad
set read_data [get_ports {mem0_rdata mem1_rdata}]
set_input_delay {*}$outside -max [dict get $budget read_data] $read_data
set_input_delay {*}$outside -min 0.0 $read_data
# Address, enables and write data: the channel wire, the top's port
# multiplexer and the SRAM's setup
set memory_outputs [get_ports {
    mem0_wen mem0_waddr mem0_wdata mem0_wmask mem0_ren mem0_raddr
    mem1_wen mem1_waddr mem1_wdata mem1_wmask mem1_ren mem1_raddr
}]
set_output_delay {*}$outside -max [dict get $budget memory] $memory_outputs
set_output_delay {*}$outside -min 0.0 $memory_outputs

# Control and status
# ctl_* come from top registers in the south strip, like the broadcast, and st_*
# go back to the top's status registers there.
set control [get_ports {ctl_mimd ctl_halt ctl_circuit}]
set_input_delay {*}$outside -max [dict get $budget control] $control
set_input_delay {*}$outside -min 0.0 $control
# quad_id is a strap that the top ties to constants, so it never switches. Its
# paths get two cycles for setup, which keeps them constrained, and the hold
# check stays at the launch edge. The bench asserts that quad_id holds its
# value from reset on, and flat timing shows that the top's tie cells start no
# timed path. A setup false path here made sign-off read the port as cut in
# every mode.
set_input_delay {*}$outside -max 1.0 [get_ports quad_id]
set_input_delay {*}$outside -min 0.0 [get_ports quad_id]
set_multicycle_path -setup 2 -from [get_ports quad_id]
set_multicycle_path -hold 1 -from [get_ports quad_id]
set status [get_ports {st_halted st_trap st_busy}]
set_output_delay {*}$outside -max [dict get $budget status] $status
set_output_delay {*}$outside -min 0.0 $status

# Reset: rst_n comes from the top's synchronizer in the south strip, with the
# broadcast's distance, and then fans out to every register of the quad.
set_input_delay {*}$outside -max [dict get $budget reset] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan: 40% of the period in use. In the flow that is the func period, which
# covers shift at 50 ns.
set scan_budget [expr {0.4 * $clock_period}]
set scan_inputs [get_ports {scan_en scan_mode scan_in}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
