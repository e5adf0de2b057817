# vpu_top ECO edit (flow/common/eco.tcl, ECO_EDIT_TCL): clock nets with a slow
# clock pin are split by region, and the scan chains' head lockup latches get
# a delay cell where their hold is short.
#
# Clock nets
#
# The tree builder clusters the leaves by the buffer's load limit and joins
# several clusters on one leaf, so some leaves run 800 um to 1.3 mm (the lines
# of the south strip, the east and west channels), and the two nets from the
# quads' branch buffer reach two quad clock pins each across the cross. Sign-off
# read 94 clock pins over its 150 ps slew limit at the typical corner, worst
# 254 ps at u_line_out.lout_data[5] and 322 ps at the quad pins
# (runs/top_route_7.rst). At the slow corner, which this session times, those
# pins stand at about 1.5 times their typical slew.
#
# Each clock net that a clock buffer drives and that has a register or quad
# clock pin over ECO_CLOCK_SLEW (ns, slow corner) gets its sinks grouped by
# place, each group no wider than about ECO_CLOCK_SPAN um, and a clock buffer
# at the centre of every group, the near group included, so that the net's
# sinks keep one delay between them. A net whose sinks lie close together but
# far from its driver gets one buffer beside them. The repair that follows in the same round
# takes up the hold and setup that the added stage moves.

set eco_clock_slew [expr {[env_var_exists_and_non_empty ECO_CLOCK_SLEW] ? $::env(ECO_CLOCK_SLEW) : 0.20}]
set eco_clock_span [expr {[env_var_exists_and_non_empty ECO_CLOCK_SPAN] ? $::env(ECO_CLOCK_SPAN) : 300.0}]

proc eco_clock_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / 1000.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / 1000.0}]]
}

# Groups of sinks, by k-means over their places, seeded along the longer side
proc eco_clock_groups {points count} {
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set n [llength $sorted]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set p [lindex $sorted [expr {int(($k + 0.5) * $n / $count)}]]
    lappend centres [list [lindex $p 1] [lindex $p 2]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach p $points {
      set best 0
      set best_distance 1e30
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs([lindex $p 1] - $cx) + abs([lindex $p 2] - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $p]]
    }
    set moved 0
    for {set k 0} {$k < $count} {incr k} {
      set group [lindex $groups $k]
      if {[llength $group] == 0} continue
      set cx [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / [llength $group]}]
      if {$cx != [lindex $centres $k 0] || $cy != [lindex $centres $k 1]} { set moved 1 }
      lset centres $k [list $cx $cy]
    }
    if {!$moved} break
  }
  return [lmap group $groups {if {[llength $group] == 0} continue; set group}]
}

# Macro outlines in um, and whether the straight line between two points
# crosses one (sampled every 5 um)
set eco_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend eco_macro_boxes [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$v / 1000.0}}]
  }
}
proc eco_crosses_macro {x0 y0 x1 y1} {
  global eco_macro_boxes
  set steps [expr {max(1, int((abs($x1 - $x0) + abs($y1 - $y0)) / 5.0))}]
  for {set i 0} {$i <= $steps} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($steps)}]
    foreach box $eco_macro_boxes {
      lassign $box llx lly urx ury
      if {$x > $llx && $x < $urx && $y > $lly && $y < $ury} { return 1 }
    }
  }
  return 0
}

set eco_clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || ![string match "sky130_fd_sc_hd__clkbuf_*" [[[$driver getInst] getMaster] getName]]} continue
  # Register, latch, quad, SRAM-branch and gate clock pins; the tree's dummy
  # loads (clkload*) stay on the net
  set worst 0.0
  set clock_sinks {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match "clkload*" [[$iterm getInst] getName]]} continue
    lappend clock_sinks [list $pin $iterm]
    # Sign-off's clock slew limit holds at clock pins of registers, latches,
    # clock gates and the quads; the tree's own buffer inputs take the
    # general slew limit
    set master [[$iterm getInst] getMaster]
    if {[get_property $pin lib_pin_name] ni {CLK GATE GATE_N clk} ||
        [string match "*buf*" [$master getName]] || [string match "*inv*" [$master getName]]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  if {$worst <= $eco_clock_slew} continue
  lappend eco_clock_nets [list $net $clock_sinks $worst [eco_clock_center $driver]]
}

set eco_clock_buffers 0
foreach entry $eco_clock_nets {
  lassign $entry net clock_sinks worst driver_place
  set points [lmap sink $clock_sinks {concat [list $sink] [eco_clock_center [lindex $sink 1]]}]
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [expr {max(1, int(ceil($span / $eco_clock_span)))}]
  set count [expr {min($count, [llength $points])}]
  set name [$net getName]
  puts [format "eco clock: %s, worst clock pin slew %.3f ns, %d sinks over %.0f um, %d groups" \
    $name $worst [llength $points] $span $count]
  foreach group [eco_clock_groups $points $count] {
    set cx [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / [llength $group]}]
    # A group across a macro from the driver stays on the net: in a trial
    # the new net from the driver to such a group's buffer was routed over
    # u_sram_2_1 on met1 and left four shorts with it (runs/top_route_7.rst)
    if {[eco_crosses_macro {*}$driver_place $cx $cy]} {
      puts [format "eco clock: %s keeps a group of %d sinks across a macro" $name [llength $group]]
      continue
    }
    set macro 0
    foreach p $group {
      if {[[[[lindex $p 0 1] getInst] getMaster] isBlock]} { set macro 1 }
    }
    set cell [expr {($macro || [llength $group] > 8) ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkbuf_8"}]
    set pins [lmap p $group {lindex $p 0 0}]
    insert_buffer -buffer_cell $cell -net $name -load_pins $pins -location [list $cx $cy] \
      -buffer_name clksplit -net_name clknet_split
    incr eco_clock_buffers
  }
}
# The new nets are clock nets
foreach net [$block getNets] {
  if {[string match "clknet_split*" [$net getName]]} { $net setSigType CLOCK }
}
puts "eco clock: [llength $eco_clock_nets] clock nets split, $eco_clock_buffers clock buffers added"

# Hold at the head lockup latches
# Each chain on clk starts at a negative-level lockup latch beside its scan_in
# port. Sign-off read their hold in shift short by up to 0.070 ns (scan_in[2]
# at the typical corner, 0.063 ns at the fast one), and the repair does not
# take latch endpoints: it left them as they were (runs/top_route_7.rst).
# scan_in is timed in shift only (the top's SDC), which this session does not
# time, so each head latch gets two clkdlybuf4s15_1 in front of its D pin:
# about 0.1 ns each at the fast corner by the kit's Liberty, against shift
# setup of 3.8 ns at the slow corner.
set eco_lockups 0
foreach cell [get_cells g_chain_head*lockup*] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set d [sta::sta_to_db_pin $pin]
    set location [[$d getInst] getLocation]
    for {set added 0} {$added < 2} {incr added} {
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s15_1 -net [[$d getNet] getName] -load_pins [list $pin] \
        -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
        -buffer_name lockup_hold -net_name lockup_hold_net
      incr eco_lockups
    }
  }
}
puts "eco lockup: $eco_lockups delay cells before the head lockup latches"
