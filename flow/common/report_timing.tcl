# Placed timing of one level at the slow and fast corners, with placement parasitics

set libs_slow $::env(REPORT_SLOW_LIBS)
set libs_fast $::env(REPORT_FAST_LIBS)
define_corners slow fast
foreach lib $libs_slow {
    read_liberty -corner slow $lib
}
foreach lib $libs_fast {
    read_liberty -corner fast $lib
}
read_db $::env(REPORT_ODB)
if {[info exists ::env(REPORT_CLOCK_TREE)] && $::env(REPORT_CLOCK_TREE)} {
    set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# Summary
report_units
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst paths
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3

# Logic depth of the worst setup endpoints
# Cells between the launching register (or port) and the endpoint, for the RTL owner.
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set depth 0
    set start ""
    foreach pin [get_property $path points] {
        set pin_object [get_property $pin pin]
        if {$start eq ""} { set start [get_full_name $pin_object] }
        if {[get_property $pin_object direction] eq "output" && ![get_property $pin_object is_port]} {
            incr depth
        }
    }
    puts [format "depth %3d  slack %7.3f  %s -> %s" $depth [get_property $path slack] \
        $start [get_full_name [get_property $path endpoint]]]
}
