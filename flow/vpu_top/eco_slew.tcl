# vpu_top ECO edit (flow/common/eco.tcl, ECO_EDIT_TCL) of the third round: a
# repeater halfway along each net whose routed wire leaves a load pin over
# the slew limit at the slow corner.
#
# After the second round, sign-off read 14 pins over the 0.75 ns slew limit
# at ss_100C_1v60 on seven nets (runs/make_signoff_2.rst):
#
# - four signal nets whose drivers are already buf_12 or buf_16, routed 1.6 to
#   1.8 mm for 0.7 mm between their pins (the global route took them round
#   the congested south-east corner), and one new repeater of the second
#   round's slew repair, a clkbuf_1 chosen on the placement estimate;
# - three SRAM read clocks, each one clock gate (sdlclkp_4, the largest of the
#   library) driving about 1.0 mm of wire to its trunk buffer beside the SRAM.
#
# The repair does not take them: a driver that is the largest of its kind
# cannot be sized up, the repair buffers a net on its placement estimate,
# which these routes exceed by more than twice, and it leaves clock nets
# alone. The clock-split edit of the first round takes only nets driven by a
# clock buffer into register clock pins.
#
# Each net with a load pin over ECO_LONG_SLEW (ns, slow corner; by default
# 0.68, about 10% under the 0.75 ns limit) and its worst load at least
# ECO_LONG_REACH um from its driver gets a buffer about half-way along its
# global route, outside the macros, driving the loads beyond it (diodes there
# included). A clock net gets a clkbuf_8 and stays a clock net; a
# signal net gets a buf_8. The repair that follows in the same round takes up
# the timing that the added stage moves.

set eco_long_slew [expr {[env_var_exists_and_non_empty ECO_LONG_SLEW] ? $::env(ECO_LONG_SLEW) : 0.68}]
# Nets whose worst load is nearer its driver than ECO_LONG_REACH (um) are left
# to the repair's sizing: a repeater does not shorten their wire much
set eco_long_reach [expr {[env_var_exists_and_non_empty ECO_LONG_REACH] ? $::env(ECO_LONG_REACH) : 300.0}]

proc eco_slew_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / 1000.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / 1000.0}]]
}

set eco_slew_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend eco_slew_macros [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$v / 1000.0}}]
  }
}
proc eco_slew_in_macro {x y} {
  global eco_slew_macros
  foreach box $eco_slew_macros {
    lassign $box llx lly urx ury
    if {$x > $llx - 5.0 && $x < $urx + 5.0 && $y > $lly - 5.0 && $y < $ury + 5.0} { return 1 }
  }
  return 0
}
# The point half-way along the L from (x0, y0) to (x1, y1) that turns first
# in x (first == x) or first in y
proc eco_slew_half {x0 y0 x1 y1 first} {
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set half [expr {($dx + $dy) / 2.0}]
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  if {$first eq "x"} {
    if {$half <= $dx} { return [list [expr {$x0 + $sx * $half}] $y0] }
    return [list $x1 [expr {$y0 + $sy * ($half - $dx)}]]
  }
  if {$half <= $dy} { return [list $x0 [expr {$y0 + $sy * $half}]] }
  return [list [expr {$x0 + $sx * ($half - $dy)}] $y1]
}

set eco_slew_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
  set worst 0.0
  set worst_pin ""
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    lappend loads [list $pin $iterm]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $iterm
    }
  }
  if {$worst <= $eco_long_slew} continue
  lappend eco_slew_nets [list $net $driver $worst_pin $worst $loads]
}

set eco_slew_buffers 0
foreach entry $eco_slew_nets {
  lassign $entry net driver worst_pin worst loads
  set name [$net getName]
  lassign [eco_slew_center $driver] x0 y0
  lassign [eco_slew_center $worst_pin] x1 y1
  set reach [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$reach < $eco_long_reach} {
    puts [format "eco slew: %s (%.3f ns) left to the repair: its worst load is %.0f um from its driver" $name $worst $reach]
    continue
  }
  # The routed wire may run round a macro, so the repeater goes to the
  # global-route cell of the net's guides that lies about as far from the
  # driver as from the worst load and outside every macro; without guides,
  # to the half-way point of an L that crosses no macro
  set place {}
  set best 1e30
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] < 1} continue
    set box [$guide getBox]
    set gx [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set gy [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    if {[eco_slew_in_macro $gx $gy]} continue
    set balance [expr {abs(abs($gx - $x0) + abs($gy - $y0) - abs($x1 - $gx) - abs($y1 - $gy))}]
    if {$balance < $best} {
      set best $balance
      set place [list $gx $gy]
    }
  }
  if {$place eq ""} {
    foreach first {y x} {
      lassign [eco_slew_half $x0 $y0 $x1 $y1 $first] hx hy
      if {![eco_slew_in_macro $hx $hy]} {
        set place [list $hx $hy]
        break
      }
    }
  }
  if {$place eq ""} {
    puts [format "eco slew: %s (%.3f ns) not taken: no place for a repeater outside the macros" $name $worst]
    continue
  }
  # The loads that the repeater drives: the worst load and those nearer to it
  # than to the driver (the wire may run round a macro, so distances to the
  # repeater tell little)
  set pins {}
  foreach load $loads {
    lassign $load pin iterm
    lassign [eco_slew_center $iterm] lx ly
    if {$iterm eq $worst_pin ||
        abs($lx - $x1) + abs($ly - $y1) < abs($lx - $x0) + abs($ly - $y0)} { lappend pins $pin }
  }
  set clock [expr {[$net getSigType] eq "CLOCK" ||
                   [string match "*clk*" [[[$driver getInst] getMaster] getName]]}]
  set cell [expr {$clock ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__buf_8"}]
  puts [format "eco slew: %s, worst %.3f ns at %s, %.0f um from its driver %s; %s at (%.1f, %.1f) for %d loads" \
    $name $worst [[$worst_pin getInst] getName]/[[$worst_pin getMTerm] getName] $reach \
    [[[$driver getInst] getMaster] getName] $cell {*}$place [llength $pins]]
  insert_buffer -buffer_cell $cell -net $name -load_pins $pins -location $place \
    -buffer_name slewbuf -net_name [expr {$clock ? "clknet_slew" : "net_slew"}]
  incr eco_slew_buffers
}
foreach net [$block getNets] {
  if {[string match "clknet_slew*" [$net getName]]} { $net setSigType CLOCK }
}
puts "eco slew: [llength $eco_slew_nets] nets over $eco_long_slew ns, $eco_slew_buffers repeaters added"
