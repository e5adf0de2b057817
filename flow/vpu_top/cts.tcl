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

# SRAM clock pins and read clock gates
# Each goes onto the nearest leaf buffer of the register tree, so that the SRAM
# and its read register are clocked with the registers that drive and catch them.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match "clkbuf_leaf_*_clk_regs" [$inst getName]]} {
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
  set net [[$best findITerm X] getNet]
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
