# vpu_top before the clock tree

source $::env(TOP_FLOW)/padding.tcl

# Macro tree
# The tree builder puts the SRAM clock pins and the read-register clock gates
# on its macro tree with the quads. It times that tree to the quads' insertion
# delay, which clocked the SRAMs 1.5 ns ahead of their registers and stretched
# the trunk to the quads across both columns. They come off the clock here, so
# that the macro tree holds only the four quad pins at the group centre, and go
# onto the register tree once it is built (cts.tcl).
set block [ord::get_db_block]
set ::clock_pins_off {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(SRAM_NAME)} {
    set names {clk0 clk1}
  } elseif {[string match "u_sram_*.u_read_gate.*" [$inst getName]]} {
    set names {CLK}
  } else {
    continue
  }
  foreach name $names {
    set pin [$inst findITerm $name]
    lappend ::clock_pins_off $pin
    $pin disconnect
  }
}
puts "Taken off the clock before the tree: [llength $::clock_pins_off] SRAM and clock gate pins"

# Register tree by region
# A stock H-tree over the whole die puts its branch points over the quads, and
# legalisation moves them into the cross, up to 1 mm from the leaves they feed
# (2.4 ns slews at clkbuf_leaf_167 and _171 of the first routed top). Each region
# gets a tap at the centre of its sinks instead. The tree builder runs below the
# taps only (CTS_ARGS), and the trunk from the pin to the taps is buffered after
# the tree (cts.tcl). The taps are buf_16, since the tree builder skips a net
# that a clock buffer drives already (CTS-0105).
set quad_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vpu_quad"} { lappend quad_boxes [$inst getBBox] }
}
set group_llx [tcl::mathfunc::min {*}[lmap box $quad_boxes {$box xMin}]]
set group_lly [tcl::mathfunc::min {*}[lmap box $quad_boxes {$box yMin}]]
set group_urx [tcl::mathfunc::max {*}[lmap box $quad_boxes {$box xMax}]]
set group_ury [tcl::mathfunc::max {*}[lmap box $quad_boxes {$box yMax}]]
set group_x [expr {($group_llx + $group_urx) / 2}]
set group_y [expr {($group_lly + $group_ury) / 2}]

set region_sinks [dict create south {} west {} east {} north {} quads {}]
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction==input"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$inst getMaster] getName] eq "vpu_quad"} {
    set region quads
  } elseif {$y < $group_lly} {
    set region south
  } elseif {$y > $group_ury} {
    set region north
  } elseif {$x < $group_x} {
    set region west
  } else {
    set region east
  }
  dict lappend region_sinks $region [list $pin $x $y]
}

set ::clock_taps {}
set ::clock_region_pins [dict create]
set ::clock_tap_names [dict create]
dict for {region sinks} $region_sinks {
  if {[llength $sinks] == 0} continue
  if {$region eq "quads"} {
    set x $group_x
    set y $group_y
  } else {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net clk -load_pins [lmap sink $sinks {lindex $sink 0}] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clktap_$region -net_name clk_$region
  # insert_buffer appends a number to the names it is given
  set tap_net [[sta::sta_to_db_pin [lindex $sinks 0 0]] getNet]
  lappend ::clock_taps [$tap_net getName]
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} { dict set ::clock_tap_names $region [[$iterm getInst] getName] }
  }
  dict set ::clock_region_pins $region [lmap sink $sinks {lindex $sink 0}]
  puts [format "Clock tap %s at %.1f %.1f for %d sinks, net %s" $region [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [llength $sinks] [$tap_net getName]]
}

# The tree builder then works below the taps, and on host_clk
set tree_nets $::clock_taps
foreach pin [get_pins -of_objects [get_nets host_clk] -filter "direction==input"] {
  lappend tree_nets [[[sta::sta_to_db_pin $pin] getNet] getName]
  break
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets]
