# vpu_quad floorplan and scan targets, for scripts/check_floorplan.tcl

# Outline and utilization
# The core is sized at the specification's 50% from synthesis. Scan, taps and
# port buffers then add a few points, and repair at placement a few more.
set core_utilization_setting {50 55}
set aspect_ratio {1.8 2.2}
set utilization_pct {45 65}

# Pins in the quad's own N orientation
set pin_sides {
    west  {op_* mem0_* mem1_* ctl_* st_* quad_id* scan_* rst_n}
    north {ring_a_*}
    east  {ring_b_*}
}
set corner_pins {clk north-east 40}

# Layers
set max_signal_layer met4
set supply_pin_layer met4

# Scan
set scan_flop_pattern {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}
set plain_flop_pattern {sky130_fd_sc_hd__df* sky130_fd_sc_hd__edf*}
set scan_chains 4
