# Timing of one level from the hand-off set alone, one mode and corner per sta session

set handoff $::env(HANDOFF_DIR)
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set label "$level $mode $corner"

# Views
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $handoff/$level/$level.v
link_design $level

# Parasitics and constraints
# The SDC measures its port budgets on the annotated clock tree, and a load
# that it sets is timed only once the SPEF is read again.
if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
    set spef $::env(HANDOFF_SPEF)
} else {
    set spef $handoff/$level/parasitics/${level}_$corner.spef
}
read_spef $spef
read_sdc $handoff/$level/constraints/${level}_$mode.sdc
read_spef $spef

# Annotation
# A driver may go without parasitics only where nothing is loaded.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} continue
    set net [$pin net]
    if {$net ne "NULL" && [llength [sta::net_load_pins $net]] > 0} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    puts "handoff_timing: FAIL $label, [llength $missing] loaded drivers have no parasitics in $spef, for example [join [lrange $missing 0 2] {, }]"
    exit 1
}

# Slack
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
puts [format "handoff_timing: %s, every loaded driver annotated, setup %.3f ns, hold %.3f ns" \
    $label [worst_slack -max] [worst_slack -min]]
exit 0
