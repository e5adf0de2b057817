# ECO on a routed database: slew, load and timing repair with the routed wires'
# parasitics, then routing of what changed. The finish step reports the
# result with a fresh extraction. Run by the flow's 'run' target with
# ECO_SDC (the level's SDC), ECO_SOURCE and ECO_TARGET (stage names in
# RESULTS_DIR). Writes ECO_TARGET.odb and reports before and after in
# REPORTS_DIR/eco_before.rpt.
#
# The round follows the stock flow's own steps: extract, repair, legalise only
# the changed cells, reroute the nets whose pins changed, route in detail.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# The stock steps set the platform's dont-use list themselves; load_design
# does not. Without it the repair chose sky130_fd_sc_hd__probec_p_8, a probe
# buffer with metal on every layer, which cut the quad's met4 straps off
# their rails (the finish step's PSM-0069).
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc eco_report {tag} {
  set file $::env(REPORTS_DIR)/eco_$tag.rpt
  set out [open $file w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $out [format "%s: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  puts $out "slew violations [sta::max_slew_violation_count]"
  puts $out "capacitance violations [sta::max_capacitance_violation_count]"
  close $out
  puts "eco $tag:"
  puts [exec cat $file]
}

# Parasitics of the routed wires, extracted in a session of their own
# (flow/common/eco_extract.tcl)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SOURCE)_$corner.spef
}
eco_report before

set block [ord::get_db_block]

# What each instance is and where it stands, to find what the repair changed
# (a swapped pin pair keeps master and place, and changes only the nets)
proc eco_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_state $inst]
}

# No incremental global route: a new session holds no global routes, and
# with the routed run's guides read back, the detailed router stopped on the
# guides that the incremental call gave the changed nets (an assertion in
# GuideProcessor::genGuides). The nets keep the guides of the routed
# database, and new nets get guides below. The level's own hook sets the
# placement padding for legalisation.
source $::env(PRE_GLOBAL_ROUTE_TCL)
repair_design -verbose \
  -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
# ECO_SETUP_MARGIN, where given, replaces the flow's setup margin: the
# routed database's own extraction and sign-off's differ on some paths.
set eco_setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ?
  $::env(ECO_SETUP_MARGIN) : $::env(SETUP_SLACK_MARGIN)}]
repair_timing -verbose -setup_margin $eco_setup_margin \
  -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100

# Only new and changed cells move in legalisation
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
# Only the cells locked here are released: taps stay locked (releasing them
# too made the finish step's power check fail, PSM-0069)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net that touches a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [eco_state $inst]} {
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

# Guides
# Nets keep the guides of the routed database. The detailed router stops on a
# net whose guides miss a pin that moved or grew (an assertion in
# GuideProcessor::genGuides), and spent over twelve minutes on one thread on
# guides over a whole block-wide net's bounding box. So each pin of a new,
# resized or moved cell gets a guide on every routing layer over the
# global-route cells within three cells of it (legalisation moved cells by
# at most 19.5 um, under three cells), and a new net without guides gets one
# over its pins' bounding box.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc eco_below {lines value steps} {
  set index 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] <= $value} {
      set index $i
    }
  }
  return [lindex $lines [expr {max(0, $index - $steps)}]]
}
proc eco_above {lines value steps} {
  set index [expr {[llength $lines] - 1}]
  for {set i [expr {[llength $lines] - 1}]} {$i >= 0} {incr i -1} {
    if {[lindex $lines $i] > $value} {
      set index $i
    }
  }
  return [lindex $lines [expr {min([llength $lines] - 1, $index + $steps)}]]
}
set tech [ord::get_db_tech]
set guide_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <=
      [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    lappend guide_layers $layer
  }
}
proc eco_guide {net xs ys steps} {
  global grid_x grid_y guide_layers
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set box [odb::Rect]
  $box init [eco_below $grid_x [lindex $xs 0] $steps] [eco_below $grid_y [lindex $ys 0] $steps] \
    [eco_above $grid_x [lindex $xs end] $steps] [eco_above $grid_y [lindex $ys end] $steps]
  foreach layer $guide_layers {
    odb::dbGuide_create $net $layer $layer $box 0
  }
}
set reguided 0
set patched 0
dict for {name net} $touched {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] >= 4} {
      eco_guide $net $xs $ys 0
      incr reguided
    }
    continue
  }
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[dict exists $before $inst_name] &&
        [dict get $before $inst_name] eq [eco_state [$iterm getInst]]} {
      continue
    }
    set box [$iterm getBBox]
    eco_guide $net [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]] 3
    incr patched
  }
}
puts "eco: guides over the pins of $reguided new nets, around $patched changed pins"

# Every net that has lost its wires, or never had any, needs guides
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high {}
dict for {name net} $touched {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      lappend high $name
      break
    }
  }
}
if {[llength $high] > 0} {
  error "eco: [llength $high] nets with guides above $::env(MAX_ROUTING_LAYER): [lrange $high 0 9]"
}
if {[llength $unguided] > 0} {
  error "eco: [llength $unguided] nets without wires or guides: [lrange $unguided 0 9]"
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET)_eco_placed.odb
if {[env_var_equals ECO_STOP_BEFORE_ROUTE 1]} {
  exit
}

set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments

# Antennas: diodes and a reroute, as the stock step does after detailed
# routing, at most two rounds. Every placed cell is locked while the diodes
# are legalised, so that only the diodes move: the stock round let
# legalisation move 1,941 of the top's cells to make room for 3,904 diodes,
# and its reroute restarted from 36,580 violations (runs/top_route_3.rst).
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 2} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  repair_antennas
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  detailed_route {*}$arguments
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log


# Supply pins of new and resized cells
global_connect

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_TARGET).sdc
