# flow_tiny's targets, with full scan required of its plain flops
source [file join [file dirname [info script]] floorplan_tiny_rules.tcl]
set scan_flop_pattern sky130_fd_sc_hd__sdf*
set plain_flop_pattern sky130_fd_sc_hd__df*
