# Quad abstract: the LEF and the timing view of one corner, for the top level.
# Run once per corner (ABSTRACT_CORNER), each in its own session, because with
# several corners loaded the fast view gets the slow clock-to-output.

set corner $::env(ABSTRACT_CORNER)
set stage $::env(ABSTRACT_SOURCE)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
switch $corner {
    slow { set libs $::env(SLOW_LIB_FILES) }
    fast { set libs $::env(FAST_LIB_FILES) }
    typical { set libs $::env(TYPICAL_LIB_FILES) }
    default { error "abstract.tcl: unknown corner $corner" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Functional constraints, propagated clock once the tree exists
set ::TIMING_MODE func
set ::abstract_view 1
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(QUAD_SDC)

# Parasitics
# A routed stage has its extraction per corner (6_final_slow.spef and so on) or
# one for all corners. Before routing they are estimated from the placement.
set spef_corner $::env(RESULTS_DIR)/${stage}_$corner.spef
set spef_stage $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef_corner]} {
    read_spef $spef_corner
    puts "abstract: parasitics from $spef_corner"
} elseif {[file exists $spef_stage]} {
    read_spef $spef_stage
    puts "abstract: parasitics from $spef_stage"
} else {
    estimate_parasitics -placement
    puts "abstract: parasitics estimated from the placement"
}

# write_timing_model folds the clock source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vpu_quad_$corner $::env(RESULTS_DIR)/vpu_quad_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/vpu_quad.lef
}
