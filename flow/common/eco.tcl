# ECO on a routed database: slew, load and timing repair with the routed wires'
# parasitics, then routing of what changed. The finish step reports the
# result with a fresh extraction. Run by the flow's 'run' target with
# ECO_SDC (the level's SDC), ECO_SOURCE and ECO_TARGET (stage names in
# RESULTS_DIR). Writes ECO_TARGET.odb, and the source's timing, slew and
# load figures in REPORTS_DIR/eco_ECO_SOURCE.rpt. A second round, on the
# first round's database with its own extraction, shows the first round's
# result and repairs what its routing changed.
#
# The round follows the stock flow's own steps: extract, repair, legalise only
# the changed cells, reroute the nets whose pins changed, route in detail.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb 5_1_grt.sdc

# Parasitics of the routed wires, extracted in a session of their own
# (flow/common/eco_extract.tcl). They are read before the level's SDC, as
# sign-off reads them, since the SDC counts its port budgets from the mean
# clock arrival at the registers. In this order the ECO's view of the top's
# routed database matched sign-off's on the same database: setup -0.122
# against -0.121 ns, hold -0.063 ns at the fast corner in both, 99 slew and 4
# load misses in both (runs/top_route_7.rst).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SOURCE)_$corner.spef
}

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

eco_report $::env(ECO_SOURCE)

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
# Which pins each net joins, to find nets that gained or lost pins
proc eco_members {net} {
  set members {}
  foreach iterm [$net getITerms] {
    lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend members [$bterm getName]
  }
  return [lsort $members]
}
set members_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set members_before [$net getName] [eco_members $net]
  }
}

# No incremental global route: a new session holds no global routes, and
# with the routed run's guides read back, the detailed router stopped on the
# guides that the incremental call gave the changed nets (an assertion in
# GuideProcessor::genGuides). The nets keep the guides of the routed
# database, and new nets get guides below. The level's own hook sets the
# placement padding for legalisation.
source $::env(PRE_GLOBAL_ROUTE_TCL)
# ECO_EDIT_TCL, where given, is the level's own edit of the netlist, made
# before the repair and routed with it.
if {[env_var_exists_and_non_empty ECO_EDIT_TCL]} {
  source $::env(ECO_EDIT_TCL)
}
# ECO_REPAIR = 0 leaves slews, loads and timing alone: only the antenna
# rounds below run.
if {![env_var_exists_and_non_empty ECO_REPAIR] || $::env(ECO_REPAIR)} {
  repair_design -verbose \
    -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  # ECO_SETUP_MARGIN, where given, replaces the flow's setup margin: the
  # routed database's own extraction and sign-off's differ on some paths.
  set eco_setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ?
    $::env(ECO_SETUP_MARGIN) : $::env(SETUP_SLACK_MARGIN)}]
  # No gate cloning: a clone takes loads off a routed net whose guides still
  # lead to them, and the detailed router stopped on such a guide (DRT-0218,
  # the quad's core_mode net).
  # ECO_TIMING_MOVES, where given, limits the setup moves (repair_timing
  # -sequence), for instance to sizing and pin swaps, which leave every net's
  # pins where they were.
  set eco_moves {}
  if {[env_var_exists_and_non_empty ECO_TIMING_MOVES]} {
    set eco_moves [list -sequence $::env(ECO_TIMING_MOVES)]
  }
  # ECO_HOLD_MARGIN, where given, replaces the flow's hold margin: the ECO
  # times the slow and fast corners only, and sign-off's typical corner had
  # the top's worst hold (scan_in[2], -0.070 ns against -0.063 ns at the fast one).
  set eco_hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ?
    $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
  # ECO_START_INCREMENTAL = 1 starts the global router's incremental mode
  # before the timing repair. On a database that an earlier round wrote, the
  # first sizing move of the repair otherwise crashed the session (signal 11
  # in the global router's dirty-net update, at both levels, runs/top_route_7.rst).
  if {[env_var_equals ECO_START_INCREMENTAL 1]} {
    grt::start_incremental
  }
  repair_timing -verbose -setup_margin $eco_setup_margin \
    -hold_margin $eco_hold_margin -repair_tns 100 -skip_gate_cloning {*}$eco_moves
}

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
# Routing levels that the legs of new guides leave out (eco_tree_guides);
# the guides around each pin keep every layer
set eco_leg_skip_levels {}
# Global-route cells on each side of a pin that its guides cover on every layer
set eco_pin_steps 1
proc eco_guide {net xs ys steps {direction ""}} {
  global grid_x grid_y guide_layers eco_leg_skip_levels
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set box [odb::Rect]
  $box init [eco_below $grid_x [lindex $xs 0] $steps] [eco_below $grid_y [lindex $ys 0] $steps] \
    [eco_above $grid_x [lindex $xs end] $steps] [eco_above $grid_y [lindex $ys end] $steps]
  foreach layer $guide_layers {
    if {$direction ne "" && ([$layer getDirection] ne $direction ||
        [lsearch -exact $eco_leg_skip_levels [$layer getRoutingLevel]] >= 0)} {
      continue
    }
    odb::dbGuide_create $net $layer $layer $box 0
  }
}
# A net that gained or lost pins (a new net, or one that a buffer split) gets
# new guides: its old ones lead to pins it no longer has, and the detailed
# router stops on those (DRT-0218, 48 of the top's nets). The new guides
# follow a minimum spanning tree over its pins: an L of global-route cells for
# each edge, each leg on the layers of its direction, and every layer over
# the cells around each pin and at each corner.
# Macro outlines, which an L of guides should not cross: the router follows
# its guides, and at the top a net whose L ran over u_sram_2_1 was routed on
# met1 over the SRAM and kept shorts with it (runs/top_route_7.rst)
set eco_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend eco_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc eco_leg_clear {x0 y0 x1 y1} {
  global eco_macros
  set llx [expr {min($x0, $x1)}]
  set urx [expr {max($x0, $x1)}]
  set lly [expr {min($y0, $y1)}]
  set ury [expr {max($y0, $y1)}]
  foreach box $eco_macros {
    lassign $box mx0 my0 mx1 my1
    if {$urx > $mx0 && $llx < $mx1 && $ury > $my0 && $lly < $my1} {
      return 0
    }
  }
  return 1
}
proc eco_tree_guides {net} {
  global eco_pin_steps
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  # Prim's algorithm on Manhattan distance
  set in_tree [lrepeat $count 0]
  set best [lrepeat $count 1e30]
  set parent [lrepeat $count -1]
  lset best 0 0
  for {set step 0} {$step < $count} {incr step} {
    set pick -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $in_tree $i] && ($pick < 0 || [lindex $best $i] < [lindex $best $pick])} {
        set pick $i
      }
    }
    lset in_tree $pick 1
    lassign [lindex $points $pick] px py
    set from [lindex $parent $pick]
    # Every layer over the pin's own cells, for its access and the vias;
    # each leg of the L on the layers of its own direction only, as global
    # routing would give it (with legs on every layer the router ran wires
    # the wrong way and started the top's reroute at over 100,000 violations)
    eco_guide $net [list $px $px] [list $py $py] $eco_pin_steps
    if {$from >= 0} {
      lassign [lindex $points $from] fx fy
      # The L turns at (px, fy), or at (fx, py) where that one crosses a
      # macro and this one does not
      if {(![eco_leg_clear $fx $fy $px $fy] || ![eco_leg_clear $px $fy $px $py]) &&
          [eco_leg_clear $fx $fy $fx $py] && [eco_leg_clear $fx $py $px $py]} {
        eco_guide $net [list $fx $fx] [list $fy $py] 0 VERTICAL
        eco_guide $net [list $fx $fx] [list $py $py] 0
        eco_guide $net [list $fx $px] [list $py $py] 0 HORIZONTAL
      } else {
        eco_guide $net [list $fx $px] [list $fy $fy] 0 HORIZONTAL
        eco_guide $net [list $px $px] [list $fy $fy] 0
        eco_guide $net [list $px $px] [list $fy $py] 0 VERTICAL
      }
    }
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $in_tree $i]} {
        continue
      }
      lassign [lindex $points $i] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < [lindex $best $i]} {
        lset best $i $distance
        lset parent $i $pick
      }
    }
  }
  return 1
}
# An L of guides from a pin to the nearest point of a net's routed guides
# (boxes {xMin yMin xMax yMax}), each leg on the layers of its direction and
# every layer at its turn and its end, where that point lies outside the
# pin's own guides (the global-route cells within steps cells of it); returns
# 1 where it added one
proc eco_join_pin {net iterm boxes steps} {
  global grid_x grid_y
  set box [$iterm getBBox]
  set bx0 [eco_below $grid_x [$box xMin] $steps]
  set by0 [eco_below $grid_y [$box yMin] $steps]
  set bx1 [eco_above $grid_x [$box xMax] $steps]
  set by1 [eco_above $grid_y [$box yMax] $steps]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  set nearest_distance 0
  foreach entry $boxes {
    lassign $entry x0 y0 x1 y1
    set nx [expr {min(max($px, $x0), $x1)}]
    set ny [expr {min(max($py, $y0), $y1)}]
    set distance [expr {abs($nx - $px) + abs($ny - $py)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [list $nx $ny]
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    return 0
  }
  lassign $nearest nx ny
  if {$nx >= $bx0 && $nx <= $bx1 && $ny >= $by0 && $ny <= $by1} {
    return 0
  }
  eco_guide $net [list $px $nx] [list $py $py] 0 HORIZONTAL
  eco_guide $net [list $nx $nx] [list $py $py] 0
  eco_guide $net [list $nx $nx] [list $py $ny] 0 VERTICAL
  eco_guide $net [list $nx $nx] [list $ny $ny] 0
  return 1
}
# The level's edit may leave, in eco_route_guides, the guides that a net is
# to get in place of the tree's: a list of {layer via_layer xMin yMin xMax
# yMax} by net name, as the routed net that it was split from had them. Each
# of its pins also gets guides on every layer over the global-route cells
# within two cells of it, which join a moved or new cell to the route.
if {![info exists eco_route_guides]} {
  set eco_route_guides [dict create]
}
set kept_route 0
set reguided 0
set patched 0
set joined 0
dict for {name net} $touched {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[dict exists $eco_route_guides $name]} {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set tech_db [ord::get_db_tech]
    foreach entry [dict get $eco_route_guides $name] {
      lassign $entry layer via_layer x0 y0 x1 y1
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      odb::dbGuide_create $net [$tech_db findLayer $layer] [$tech_db findLayer $via_layer] $box 0
    }
    # Legalisation may have moved a new cell off the route: an L of guides
    # joins each pin to the nearest point of the route's guides, with every
    # layer at its turn and its end (in a trial a repeater placed beside the
    # route was moved 27 um off it, and the detailed router stopped on the
    # unconnected guides, DRT-0218)
    set route_boxes {}
    foreach entry [dict get $eco_route_guides $name] {
      lappend route_boxes [lrange $entry 2 5]
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      eco_guide $net [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]] 2
      eco_join_pin $net $iterm $route_boxes 2
    }
    incr kept_route
    continue
  }
  if {![dict exists $members_before $name] ||
      [dict get $members_before $name] ne [eco_members $net] ||
      [llength [$net getGuides]] == 0} {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    incr reguided [eco_tree_guides $net]
    continue
  }
  # The routed guides as they were, before the pins' own are added
  set route_boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend route_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[dict exists $before $inst_name] &&
        [dict get $before $inst_name] eq [eco_state [$iterm getInst]]} {
      continue
    }
    set box [$iterm getBBox]
    eco_guide $net [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]] 3
    # Legalisation can move a cell further than those three cells: at the
    # top it moved a resized o21ai_4 76 um off its nets' guides, and the
    # detailed router stopped on the unconnected guides (DRT-0218, two
    # lane-1 nets in the second ECO round, runs/make_signoff_7.rst)
    incr joined [eco_join_pin $net $iterm $route_boxes 3]
    incr patched
  }
}
puts "eco: new guides for $reguided nets that are new or gained or lost pins, guides around $patched changed pins ($joined joined to their nets' guides by an L)"
puts "eco: guides of the routed net that they were split from for $kept_route nets"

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

# ECO_REROUTE_ALL = 1 takes the wires off every net, so that the detailed
# router routes the whole block again from the guides, as in the flow's own
# detailed route. At the top, the incremental route stopped twice on a pin
# without access point (DRT-1231) of a register whose net it had not touched
# and whose neighbours had not moved (runs/top_route_6.rst); a full route of
# the top takes about 20 minutes.
if {[env_var_equals ECO_REROUTE_ALL 1]} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  dict set touched eco_reroute_all 1
  puts "eco: wires of all $rerouted routed nets taken off for a full route"
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET)_eco_placed.odb
if {[env_var_equals ECO_STOP_BEFORE_ROUTE 1]} {
  exit
}

set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# The detailed route, tried again where it stops on a pin without access
# point (DRT-1231). At the top the router stopped so on register pins beside
# cells that the round had placed (u_cfg_port.ring_circuit[11] RESET_B in the
# second round, runs/top_route_7.rst); padding the new cells in legalisation
# crashed the legaliser (signal 11 in its padding check). So each new or
# resized cell beside the pin's cell moves four sites away from it, the
# changed cells are legalised again with every other cell held, and the
# route runs again, three times at most.
proc eco_detailed_route {arguments pin_access_args} {
  global block changed
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    pin_access {*}$pin_access_args
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      error $message
    }
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set stuck [$block findInst $inst_name]
    if {$stuck eq "NULL"} {
      error "eco: the router stopped on $pin, whose cell is not found"
    }
    set box [$stuck getBBox]
    set site 460
    set moved {}
    foreach inst $changed {
      set other [$inst getBBox]
      if {[$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} continue
      if {[$other xMin] > [$box xMax] + 2 * $site || [$other xMax] < [$box xMin] - 2 * $site} continue
      if {$inst eq $stuck} continue
      lassign [$inst getLocation] x y
      set step [expr {[$other xMin] >= [$box xMin] ? 4 * $site : -4 * $site}]
      $inst setLocation [expr {$x + $step}] $y
      lappend moved [$inst getName]
    }
    if {[llength $moved] == 0} {
      error "eco: the router stopped on $pin, and no new or resized cell stands beside it"
    }
    puts "eco: the router stopped on $pin (attempt $attempt); moved [join $moved {, }]"
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
  }
  error "eco: the router stopped on pins without access point three times"
}

# Pin access points are found before global routing and kept in the
# database, and the detailed router takes them from there. New and moved cells
# have none, and at the top the router stopped on a pin without one
# (DRT-1231), so they are found again here, as the global-route step does.
set pin_access_args {}
append_env_var pin_access_args dbProcessNode -db_process_node 1
append_env_var pin_access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var pin_access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
# ECO_CLEAR_NDR = 1 takes the non-default rules off all nets before the
# detailed route, as the quad's flow does before its first one. At the top the
# clock trunk keeps its rule through the flow's route, but after the ECO's
# incremental route sign-off found three trunk nets open (runs/top_route_6.rst).
# A net whose rule is taken off also loses its wires and is routed again
# without the rule. Kept, its wide wires passed the first round's route, and
# the second round's route then left pieces of one trunk net unconnected at
# its north pins (DRT-0206 on net18945, runs/make_signoff_9.rst).
if {[env_var_equals ECO_CLEAR_NDR 1]} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set touched [$net getName] $net
      incr cleared
    }
  }
  puts "eco: non-default rules and wires taken off $cleared nets"
}
if {[dict size $touched] > 0} {
  eco_detailed_route $arguments $pin_access_args
}
# The routed database before any antenna round, to start again from where a
# round goes wrong (at the top, one round's route began at 54,245 violations,
# runs/top_route_7.rst)
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET)_routed.odb

# Antennas: diodes and a reroute, as the stock step does after detailed
# routing, in rounds. Every placed cell is locked while the diodes
# are legalised, so that only the diodes move: the stock round let
# legalisation move 1,941 of the top's cells to make room for 3,904 diodes,
# and its reroute restarted from 36,580 violations (runs/top_route_3.rst).
set antenna_rounds 0
# ECO_ANTENNA_ROUNDS (default 2) bounds the antenna rounds. The top takes
# them only in a round of their own, after its timing rounds have taken the
# non-default rule off the clock trunk nets (ECO_CLEAR_NDR): with the rule,
# the router left two trunk nets open after a round (DRT-0206,
# runs/top_route_6.rst).
set antenna_round_limit [expr {[env_var_exists_and_non_empty ECO_ANTENNA_ROUNDS] ?
  $::env(ECO_ANTENNA_ROUNDS) : 2}]
while {$antenna_rounds < $antenna_round_limit && [check_antennas]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # At the top, the router then stopped on a pin without access point
  # (DRT-1231, a flop's RESET_B, likely beside a new diode). Padding the
  # diodes by a site crashed the legaliser inside repair_antennas
  # (runs/top_route_4.rst); the new diodes are counted as changed cells
  # below, so that the route's retry may move them.
  set antenna_members [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set antenna_members [$net getName] [eco_members $net]
    }
  }
  repair_antennas
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  # The new diodes count as changed cells, so that the route's retry on a pin
  # without access point (eco_detailed_route) may move them away from it
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [lsearch -exact $changed $inst] < 0} {
      lappend changed $inst
    }
  }
  # Diodes on clock nets are taken out again: the top's clock trunk nets keep
  # a non-default rule, and the router left the diode pins of two of them
  # open even with new guides (DRT-0206, runs/top_route_6.rst). Where the
  # rules were taken off before the route (ECO_CLEAR_NDR), they stay.
  foreach inst [expr {[env_var_equals ECO_CLEAR_NDR 1] ? {} : [$block getInsts]}] {
    if {[dict exists $before [$inst getName]] || ![string match "ANTENNA_*" [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL")} {
        puts "eco: diode [$inst getName] on clock net [$net getName] taken out"
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  # A net that gained a diode gets its wires taken off, keeps the guides it
  # was routed in, and gets guides around each new diode pin, joined to
  # those by an L where they do not meet: without global routes in this
  # session the diode pins had no guides, and the router left two of the
  # top's nets open (DRT-0206, runs/top_route_6.rst). A net without guides
  # gets a tree of new ones. Each net once took a new tree in place of its
  # guides, and at the top around the 50% quad the tree of one net ran across
  # an SRAM, where the router laid met1 and met2 over the macro and left 30
  # shorts with it after 64 iterations (runs/make_signoff_8.rst).
  set antenna_nets 0
  set antenna_trees 0
  set antenna_joined 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || ![dict exists $antenna_members [$net getName]] ||
        [dict get $antenna_members [$net getName]] eq [eco_members $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set route_boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend route_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $route_boxes] == 0} {
      incr antenna_trees [eco_tree_guides $net]
      continue
    }
    set old_members [dict get $antenna_members [$net getName]]
    foreach iterm [$net getITerms] {
      set member "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[lsearch -exact $old_members $member] >= 0} {
        continue
      }
      set box [$iterm getBBox]
      eco_guide $net [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]] 3
      incr antenna_joined [eco_join_pin $net $iterm $route_boxes 3]
    }
    incr antenna_nets
  }
  puts "eco: antenna round [expr {$antenna_rounds + 1}], guides around the diode pins of $antenna_nets nets ($antenna_joined joined by an L), new trees for $antenna_trees nets"
  global_connect
  eco_detailed_route $arguments $pin_access_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# ECO_ANTENNA_LIFT = 1: each net still over an antenna ratio is routed again
# with no met1 on the legs of its new guides, only around its pins. At the top,
# two diode rounds left nets whose gate sees a long met1 run: a diode on the
# net does not protect it, since the diode joins the net above met1 (the
# repair's GRT-0243), and the router laid the same met1 run again after each
# new diode (sram_read_data[229], met1 side-area ratio 938 against 400).
# The first version skipped routing level 1, which is li1 here, so met1 stayed
# on the legs and the new route ran met1 into the same gate again (969.5
# against 400, runs/make_signoff_3.rst). With met1 left out of the legs and
# ECO_ANTENNA_LIFT_PIN_STEPS = 0 (guides of one global-route cell round each
# pin, in place of three), the top's fifth ECO round routed both nets left
# by the fourth on met3 with no antenna violation (runs/make_signoff_4.rst).
if {[env_var_equals ECO_ANTENNA_LIFT 1]} {
  set lifted {}
  set file [open $::env(REPORTS_DIR)/eco_antennas.log]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
      lappend lifted $name
    }
  }
  close $file
  # met1 by name: li1 is routing level 1 in this stack, so level 1 (what the
  # first version of this step skipped) left met1 on the legs
  set eco_leg_skip_levels [list [[$tech findLayer met1] getRoutingLevel]]
  set eco_pin_steps [expr {[env_var_exists_and_non_empty ECO_ANTENNA_LIFT_PIN_STEPS] ?
    $::env(ECO_ANTENNA_LIFT_PIN_STEPS) : 1}]
  set lift_count 0
  foreach name $lifted {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: antenna net $name not found"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    incr lift_count [eco_tree_guides $net]
  }
  set eco_leg_skip_levels {}
  set eco_pin_steps 1
  puts "eco: $lift_count antenna nets routed again without met1 on their legs: $lifted"
  if {$lift_count > 0} {
    eco_detailed_route $arguments $pin_access_args
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  }
}


# Supply pins of new and resized cells
global_connect

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_TARGET).sdc
