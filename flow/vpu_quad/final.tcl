# vpu_quad parasitics per corner, after the stock final report

# The stock report applies one SPEF, from the max rules, to both corners. Here
# each corner gets its own extraction, as in sign-off: max RC at the slow
# corner, min RC at the fast one, nominal for the typical view of the abstract.
# The process corner that the stock report defined is reused for each rule set.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rc} {slow max fast min typical nom} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
}
file delete $::env(DESIGN_NAME).totCap

read_spef -corner slow $::env(RESULTS_DIR)/6_final_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final_fast.spef

# Slack per corner
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    puts [format "vpu_quad %s: setup %.3f ns, hold %.3f ns" $corner $setup $hold]
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3
