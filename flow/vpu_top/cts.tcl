# vpu_top after the clock tree

# Clock root
# The SDC drives clk through buf_2, as sign-off does, and the port net ran to
# both root buffers of the tree far from the pin: 1.7 ns and a 2.3 ns slew
# before the first buffer. A buffer at the pin takes that wire.
set block [ord::get_db_block]
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [ord::dbu_to_microns [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net clk -location [list $clock_x 12.0] \
  -buffer_name clkbuf_root -net_name clknet_root

# Trunk
# From the root buffer to the region taps (tree.tcl) in runs of at most 1 mm,
# at twice the width and spacing on met3 and met4 so that it keeps its delay
# through routing.
repair_clock_nets -max_wire_length 1000

proc trunk_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clktap_* [$inst getName]]} continue
    if {[string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]]} {
      lappend nets {*}[trunk_nets [[$inst findITerm X] getNet]]
    }
  }
  return $nets
}
set root_buffer [[lindex [[$block findNet clk] getITerms] 0] getInst]
set trunk [trunk_nets [[$root_buffer findITerm X] getNet]]
create_ndr -name clock_trunk -spacing {met3:met4 *2} -width {met3:met4 *2}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Clock trunk: [llength $trunk] nets with the trunk rule"

# SRAM clock pins and read clock gates
# Each goes onto the nearest leaf buffer of the register tree, so that the SRAM
# and its read register are clocked with the registers that drive and catch them.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match "clkbuf_leaf_*_clk_*" [$inst getName]] && ![string match "*_clk_quads" [$inst getName]]} {
    lappend leaves $inst
  }
}
foreach pin $::clock_pins_off {
  set best ""
  set best_distance 1e30
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach leaf $leaves {
    set location [$leaf getLocation]
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # A read clock gate and the buffers behind it take about 0.6 ns, so the gate
  # hangs one level above the leaf, on the leaf's input net.
  if {[string match "*.u_read_gate.*" [[$pin getInst] getName]]} {
    set net [[$best findITerm A] getNet]
  } else {
    set net [[$best findITerm X] getNet]
  }
  $pin connect $net
  set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  puts [format "%s on %s, %.1f um away" $pin_name [$net getName] [ord::dbu_to_microns $best_distance]]

  # clk1 sits at the far end of the SRAM's top edge, some 650 um from the
  # nearest leaf, so it gets a buffer of its own beside the pin.
  if {[ord::dbu_to_microns $best_distance] > 200.0} {
    set inside [expr {[$pin_box yMin] > [[[$pin getInst] getBBox] yMin] ? 4.0 : -4.0}]
    set label [string map {. _ /u_macro/ _ /u_macro _} [[$pin getInst] getName]]_[[$pin getMTerm] getName]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [$net getName] -load_pins [get_pins $pin_name] \
      -location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] + $inside}]] \
      -buffer_name clkbuf_$label -net_name clknet_$label
  }
}

# Read clocks
# A read clock gate drives its 32 read registers along the SRAM's dout1 edge,
# about 400 um. It is taken up to sdlclkp_4, and each group of eight registers
# gets a clkbuf_8 at its centre.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [$block getInsts] {
  if {![string match "u_sram_*.u_read_gate.*" [$inst getName]]} continue
  $inst swapMaster $gate_master
  set net_name [[[$inst findITerm GCLK] getNet] getName]
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    lappend sinks [list $pin {*}$location]
  }
  set sinks [lsort -integer -index 1 $sinks]
  set label [lindex [split [$inst getName] .] 0]
  for {set first 0} {$first < [llength $sinks]} {incr first 8} {
    set group [lrange $sinks $first [expr {$first + 7}]]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net $net_name \
      -load_pins [lmap sink $group {lindex $sink 0}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_read_${label}_[expr {$first / 8}] -net_name clknet_read_${label}_[expr {$first / 8}]
  }
  # The gate then drove its four group buffers over the whole edge, and their
  # inputs saw up to 1.23 ns of slew after routing (runs/top_route_6.rst). A
  # clkbuf_16 at the centre of the group buffers drives them instead.
  set group_pins [get_pins -of_objects [get_nets $net_name] -filter "direction==input"]
  set xs [lmap pin $group_pins {lindex [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] 0}]
  set ys [lmap pin $group_pins {lindex [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $net_name -load_pins $group_pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_read_${label}_trunk -net_name clknet_read_${label}_trunk
}
detailed_placement
estimate_parasitics -placement

# Region balance
# The south strip lies next to the clock pin, and its registers were clocked
# about 3 ns before those of the logic channels, which the line units and the
# issue stage join. Delay cells ahead of an early region's tap bring its mean
# arrival at the slow corner within 0.15 ns of the latest region's: a
# clkdlybuf4s50 (about 0.9 ns) while more than 1 ns is missing, then clkbuf_2.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc region_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set region_means [dict create]
dict for {region pins} $::clock_region_pins {
  if {$region ne "quads"} { dict set region_means $region [region_mean $pins] }
}
set target [tcl::mathfunc::max {*}[dict values $region_means]]
dict for {region mean} $region_means {
  set tap [$block findInst [dict get $::clock_tap_names $region]]
  set location [$tap getLocation]
  set delays 0
  while {$target - $mean > 0.15 && $delays < 24} {
    set cell [expr {$target - $mean > 1.0 ? "sky130_fd_sc_hd__clkdlybuf4s50_2" : "sky130_fd_sc_hd__clkbuf_2"}]
    insert_buffer -buffer_cell $cell -net [[[$tap findITerm A] getNet] getName] \
      -load_pins [get_pins [$tap getName]/A] \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [expr {[lindex $location 1] + 2720 * ($delays + 1)}]]] \
      -buffer_name clkdelay_$region -net_name clknet_delay_$region
    estimate_parasitics -placement
    set mean [region_mean [dict get $::clock_region_pins $region]]
    incr delays
  }
  puts [format "Clock region %s: mean arrival %.3f ns against %.3f, %d delay cells" $region $mean $target $delays]
}
detailed_placement
estimate_parasitics -placement

# Port budgets
# The SDC is read again once the tree exists, so that each port delay counts from
# the mean arrival at the top's registers. Repair runs here rather than in the
# stock step, which would repair against the budgets from before the tree.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
