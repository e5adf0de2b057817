# ECO on a routed database: slew, load and timing repair with the routed wires'
# parasitics, then routing of what changed. Run by the flow's 'run' target with
# ECO_SDC (the level's SDC), ECO_SOURCE and ECO_TARGET (stage names in
# RESULTS_DIR). Writes ECO_TARGET.odb and reports before and after in
# REPORTS_DIR/eco_*.rpt.
#
# The round follows the stock flow's own steps: extract, repair, legalise only
# the changed cells, reroute the nets whose pins changed, route in detail.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc eco_report {tag} {
  set file $::env(REPORTS_DIR)/eco_$tag.rpt
  set out [open $file w]
  puts $out "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 3]"
  puts $out "worst hold slack [sta::format_time [sta::worst_slack_cmd min] 3]"
  puts $out "total negative setup slack [sta::format_time [sta::total_negative_slack_cmd max] 3]"
  puts $out "slew violations [sta::max_slew_violation_count]"
  puts $out "capacitance violations [sta::max_capacitance_violation_count]"
  puts $out "fanout violations [sta::max_fanout_violation_count]"
  close $out
  puts "eco $tag:"
  puts [exec cat $file]
}

# Parasitics of the routed wires, for every corner loaded
define_process_corner -ext_model_index 0 X
proc eco_extract {tag} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_$tag.spef
  read_spef $::env(RESULTS_DIR)/eco_$tag.spef
}
eco_extract before
eco_report before

set block [ord::get_db_block]

# What each instance is and where it stands, to find what the repair changed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_design -verbose \
  -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -verbose -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100

# Only new and changed cells move in legalisation
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net that touches a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
# Nets that lost a removed cell
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    puts "eco: $name removed"
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength $changed] new or resized cells, wires of $destroyed nets taken off"
global_route -end_incremental

set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

eco_extract after
eco_report after

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_TARGET).sdc
