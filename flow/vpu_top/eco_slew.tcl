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
# ECO_LONG_REACH um from its driver gets a buffer half-way along the path of
# its guides from the driver to the worst load, outside the macros, driving
# the loads nearer the worst load than the driver (diodes there included).
# Both nets of the split keep the routed net's guides. A clock net gets a clkbuf_8 and stays a clock net; a
# signal net gets a buf_8. The repair that follows in the same round takes up
# the timing that the added stage moves.
#
# A net over ECO_LONG_SLEW whose worst load is nearer than ECO_LONG_REACH gets
# a buf_8 (clkbuf_8 on a clock net) beside its driver, which then drives all
# its loads, where the driver is weaker than a buf_8. After this round on the
# 246ef2c top, sign-off read 18 pins over the limit on nets that the round
# had left to the repair: u_lane0/_0134_, one o21ai_4 driving 0.09 pF of wire
# to a load 116 um away (1.134 ns), and the beat-register outputs
# beat_data[51] and beat_data[56], each a flip-flop output driving row-buffer
# inputs and buffers (0.90 and 0.82 ns). The repair took none of them: it
# sized no driver further and buffered none on the routed wire
# (runs/make_signoff_5.rst).
#
# Register clock pins over ECO_CLOCK_PIN_SLEW (ns, slow corner; by default
# 0.24, sign-off's 150 ps at the typical corner times 1.6, the ratio of the
# two corners' slews read on these pins) get a clkbuf_8 at their centre that
# drives them. On the 246ef2c top two output-row registers of lane 2 stayed on
# the leaf clknet_leaf_20_clk_east18122, whose split in the first round kept
# them as a group across a macro from the driver; the leaf's clkbuf_16 also
# drives a split buffer 600 um away, and sign-off read 186.5 ps at the two
# pins at the typical corner (0.290 ns at the slow one).

# ECO_SPLIT_ANTENNA_REPORT, where given, is an antenna report (check_antennas)
# of the source database. Each net that it lists gets a repeater half-way
# along its guides from its driver to the first pin that the report names,
# whatever its slew: that halves the wire that the pin's gate sees. On the
# top of 20c3274 with its five ECO rounds one net was left over its ratio, a
# buf_12 driving 667 um of met4 into u_quad2/op_data[6] (side-area ratio
# 16,212 against 9,581 with 33 diodes on the net), where the diodes' benefit
# is capped and no lift takes the wire off met4 (runs/make_signoff_10.rst).
set eco_split_nets [dict create]
if {[env_var_exists_and_non_empty ECO_SPLIT_ANTENNA_REPORT]} {
  set file [open $::env(ECO_SPLIT_ANTENNA_REPORT)]
  set report_net ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> report_net]} continue
    if {$report_net ne "" && [regexp {^\s*Pin:\s+(\S+)} $line -> pin_name]} {
      if {![dict exists $eco_split_nets $report_net]} {
        dict set eco_split_nets $report_net $pin_name
      }
    }
  }
  close $file
  puts "eco split: [dict size $eco_split_nets] nets over an antenna ratio in $::env(ECO_SPLIT_ANTENNA_REPORT)"
}

set eco_long_slew [expr {[env_var_exists_and_non_empty ECO_LONG_SLEW] ? $::env(ECO_LONG_SLEW) : 0.68}]
# Nets whose worst load is nearer its driver than ECO_LONG_REACH (um) are left
# to the repair's sizing: a repeater does not shorten their wire much
set eco_long_reach [expr {[env_var_exists_and_non_empty ECO_LONG_REACH] ? $::env(ECO_LONG_REACH) : 300.0}]
set eco_clock_pin_slew [expr {[env_var_exists_and_non_empty ECO_CLOCK_PIN_SLEW] ? $::env(ECO_CLOCK_PIN_SLEW) : 0.24}]
set eco_clock_pin_span [expr {[env_var_exists_and_non_empty ECO_CLOCK_SPAN] ? $::env(ECO_CLOCK_SPAN) : 300.0}]
# Drivers as strong as a buf_8 or stronger, which a buffer beside them does not help
set eco_strong_drivers {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__bufbuf_16 sky130_fd_sc_hd__sdlclkp_4}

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

# The guides of a routed net, as {layer via_layer xMin yMin xMax yMax}
proc eco_slew_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    if {$via_layer eq "NULL"} { set via_layer [$guide getLayer] }
    lappend guides [list [[$guide getLayer] getName] [$via_layer getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $guides
}
# Both nets of a split keep the guides of the routed net (eco_route_guides,
# read by flow/common/eco.tcl in place of new guides over its pins): the
# route runs round the macros where the routed net did. New guides over the
# pins of a net split by a repeater below u_sram_0_0 crossed the SRAM, and the
# detailed router laid 444 um of met2 through the SRAM's met2 obstruction
# (runs/make_signoff_5.rst).
set eco_route_guides [dict create]
proc eco_slew_keep_guides {net load_iterm guides} {
  global eco_route_guides
  if {[llength $guides] == 0} return
  dict set eco_route_guides [$net getName] $guides
  dict set eco_route_guides [[$load_iterm getNet] getName] $guides
}
# The place for a repeater half-way along the routed net's guides from its
# driver to its worst load: a breadth-first search over the global-route cells
# that the guides cover, on any layer, and the cell of the path nearest its
# middle whose centre lies outside every macro. Empty where the guides do not
# join the two pins. Half-way by distance alone put the repeater for
# u_sram_0_0's read clock below the SRAM, 320 um along a 1,440 um route that
# runs round the SRAM's west side (runs/make_signoff_5.rst).
set eco_slew_grid [$block getGCellGrid]
set eco_slew_step_x [expr {[lindex [$eco_slew_grid getGridX] 1] - [lindex [$eco_slew_grid getGridX] 0]}]
set eco_slew_step_y [expr {[lindex [$eco_slew_grid getGridY] 1] - [lindex [$eco_slew_grid getGridY] 0]}]
proc eco_slew_route_place {net x0 y0 x1 y1} {
  global eco_slew_step_x eco_slew_step_y
  set cells [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set ix [expr {[$box xMin] / $eco_slew_step_x}]} {$ix * $eco_slew_step_x < [$box xMax]} {incr ix} {
      for {set iy [expr {[$box yMin] / $eco_slew_step_y}]} {$iy * $eco_slew_step_y < [$box yMax]} {incr iy} {
        dict set cells "$ix,$iy" 1
      }
    }
  }
  set start "[expr {int($x0 * 1000) / $eco_slew_step_x}],[expr {int($y0 * 1000) / $eco_slew_step_y}]"
  set goal "[expr {int($x1 * 1000) / $eco_slew_step_x}],[expr {int($y1 * 1000) / $eco_slew_step_y}]"
  if {![dict exists $cells $start] || ![dict exists $cells $goal]} {
    return {}
  }
  set from [dict create $start ""]
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    if {$cell eq $goal} break
    lassign [split $cell ,] ix iy
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set next "[expr {$ix + $dx}],[expr {$iy + $dy}]"
      if {[dict exists $cells $next] && ![dict exists $from $next]} {
        dict set from $next $cell
        lappend queue $next
      }
    }
  }
  if {![dict exists $from $goal]} {
    return {}
  }
  set path {}
  for {set cell $goal} {$cell ne ""} {set cell [dict get $from $cell]} {
    set path [linsert $path 0 $cell]
  }
  set middle [expr {[llength $path] / 2}]
  for {set offset 0} {$offset <= $middle} {incr offset} {
    foreach index [list [expr {$middle - $offset}] [expr {$middle + $offset}]] {
      if {$index < 0 || $index >= [llength $path]} continue
      lassign [split [lindex $path $index] ,] ix iy
      set gx [expr {($ix + 0.5) * $eco_slew_step_x / 1000.0}]
      set gy [expr {($iy + 0.5) * $eco_slew_step_y / 1000.0}]
      if {![eco_slew_in_macro $gx $gy]} {
        return [list $gx $gy]
      }
    }
  }
  return {}
}

set eco_slew_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  # A macro's output counts as a driver weaker than a buf_8: the quad's
  # mem1_wmask[0] output drove 0.19 pF of wire to lane 0, 404 um away, at
  # 0.85 ns (sign-off of the 246ef2c top, runs/make_signoff_5.rst)
  if {$driver eq ""} continue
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
  set split_pin ""
  foreach name [list [$net getName] [string map {\\ ""} [$net getName]]] {
    if {[dict exists $eco_split_nets $name]} { set split_pin [dict get $eco_split_nets $name] }
  }
  if {$split_pin ne ""} {
    set split_iterm ""
    foreach load $loads {
      lassign $load pin iterm
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $split_pin} {
        set split_iterm $iterm
        set worst [get_property $pin slew_max]
      }
    }
    if {$split_iterm eq ""} {
      error "eco split: pin $split_pin of antenna net [$net getName] is not among its loads"
    }
    lappend eco_slew_nets [list $net $driver $split_iterm $worst $loads antenna]
    continue
  }
  if {$worst <= $eco_long_slew} continue
  lappend eco_slew_nets [list $net $driver $worst_pin $worst $loads slew]
}
foreach name [dict keys $eco_split_nets] {
  set found 0
  foreach entry $eco_slew_nets {
    if {[lindex $entry 5] eq "antenna" && [string map {\\ ""} [[lindex $entry 0] getName]] eq [string map {\\ ""} $name]} { set found 1 }
  }
  if {!$found} {
    error "eco split: antenna net $name not found with a driver"
  }
}

# Register clock pins over ECO_CLOCK_PIN_SLEW, by net, read before any edit
# (the edits leave the changed nets without parasitics); clock gates and the
# tree's buffers, inverters and dummy loads are left out
set eco_clock_pin_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set pins {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [get_property $pin lib_pin_name] ni {CLK GATE GATE_N} ||
        [string match "*buf*" [$master getName]] || [string match "*inv*" [$master getName]] ||
        [string match "*dlclkp*" [$master getName]]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $eco_clock_pin_slew} {
      lappend pins [list $pin $iterm $slew]
    }
  }
  if {[llength $pins] > 0} {
    lappend eco_clock_pin_nets [list $net $pins]
  }
}

set eco_slew_buffers 0
foreach entry $eco_slew_nets {
  lassign $entry net driver worst_pin worst loads reason
  set name [$net getName]
  lassign [eco_slew_center $driver] x0 y0
  lassign [eco_slew_center $worst_pin] x1 y1
  set reach [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$reason eq "slew" && $reach < $eco_long_reach} {
    set driver_cell [[[$driver getInst] getMaster] getName]
    if {$driver_cell in $eco_strong_drivers} {
      puts [format "eco slew: %s (%.3f ns) left to the repair: its worst load is %.0f um from its driver %s" \
        $name $worst $reach $driver_cell]
      continue
    }
    # a clock net by its type only, as for the repeaters below
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set cell [expr {$clock ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__buf_8"}]
    puts [format "eco slew: %s, worst %.3f ns at %s, %.0f um from its driver %s; %s beside the driver for %d loads" \
      $name $worst [[$worst_pin getInst] getName]/[[$worst_pin getMTerm] getName] $reach $driver_cell $cell [llength $loads]]
    set guides [eco_slew_guides $net]
    insert_buffer -buffer_cell $cell -net $name -load_pins [lmap load $loads {lindex $load 0}] \
      -location [eco_slew_center $driver] \
      -buffer_name drvbuf -net_name [expr {$clock ? "clknet_drv" : "net_drv"}]
    eco_slew_keep_guides $net [lindex $loads 0 1] $guides
    incr eco_slew_buffers
    continue
  }
  # The routed wire may run round a macro, so the repeater goes to the
  # global-route cell of the net's guides that lies about as far from the
  # driver as from the worst load and outside every macro; without guides,
  # to the half-way point of an L that crosses no macro
  set place [eco_slew_route_place $net $x0 $y0 $x1 $y1]
  set best 1e30
  if {$place eq ""} {
    puts "eco slew: $name has no route of guides from its driver to its worst load; repeater by distance"
  }
  foreach guide [expr {$place eq "" ? [$net getGuides] : {}}] {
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
  # A clock net by its type only: the repair's own buffers are often
  # clkbuf_1 on signal nets, and a clock type would take such a net into the
  # clock's checks
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set cell [expr {$clock ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__buf_8"}]
  puts [format "eco slew: %s, worst %.3f ns at %s, %.0f um from its driver %s; %s at (%.1f, %.1f) for %d loads" \
    $name $worst [[$worst_pin getInst] getName]/[[$worst_pin getMTerm] getName] $reach \
    [[[$driver getInst] getMaster] getName] $cell {*}$place [llength $pins]]
  set guides [eco_slew_guides $net]
  insert_buffer -buffer_cell $cell -net $name -load_pins $pins -location $place \
    -buffer_name slewbuf -net_name [expr {$clock ? "clknet_slew" : "net_slew"}]
  eco_slew_keep_guides $net [sta::sta_to_db_pin [lindex $pins 0]] $guides
  incr eco_slew_buffers
}
set eco_clock_pin_buffers 0
foreach entry $eco_clock_pin_nets {
  lassign $entry net pins
  set name [$net getName]
  set xs {}
  set ys {}
  set worst 0.0
  set moved 0
  foreach p $pins {
    if {[[lindex $p 1] getNet] ne $net} { set moved 1 }
  }
  if {$moved} {
    puts "eco clock pins: $name not taken: a repeater above took some of its pins"
    continue
  }
  foreach p $pins {
    lassign [eco_slew_center [lindex $p 1]] x y
    lappend xs $x
    lappend ys $y
    set worst [expr {max($worst, [lindex $p 2])}]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $eco_clock_pin_span} {
    puts [format "eco clock pins: %s not taken: %d pins over %.3f ns span %.0f um" $name [llength $pins] $eco_clock_pin_slew $span]
    continue
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  puts [format "eco clock pins: %s, %d register clock pins over %.3f ns (worst %.3f ns); clkbuf_8 at (%.1f, %.1f)" \
    $name [llength $pins] $eco_clock_pin_slew $worst $cx $cy]
  set guides [eco_slew_guides $net]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net $name -load_pins [lmap p $pins {lindex $p 0}] \
    -location [list $cx $cy] -buffer_name clkpinbuf -net_name clknet_pin
  eco_slew_keep_guides $net [lindex $pins 0 1] $guides
  incr eco_clock_pin_buffers
}
puts "eco clock pins: [llength $eco_clock_pin_nets] clock nets with register clock pins over $eco_clock_pin_slew ns, $eco_clock_pin_buffers clock buffers added"
foreach net [$block getNets] {
  if {[string match "clknet_slew*" [$net getName]] || [string match "clknet_drv*" [$net getName]] ||
      [string match "clknet_pin*" [$net getName]]} { $net setSigType CLOCK }
}
puts "eco slew: [llength $eco_slew_nets] nets over $eco_long_slew ns or an antenna ratio, $eco_slew_buffers repeaters added"
