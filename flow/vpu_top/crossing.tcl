# vpu_top before resizing

set block [ord::get_db_block]

# Crossing repeaters
# The quads block every signal layer, so a net with pins in both logic channels
# must cross below the group or above it. Left to itself, the buffering
# of timing-driven placement followed Steiner trees straight across the quads
# and left some 300 nets between the channels at mid height, which global
# routing could not clear. Each such net now gets a repeater in each channel at
# the crossing height, the one on the driver's side driving the other, so that
# every piece runs straight along a channel or across the crossing.
set quad_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vpu_quad"} {
    set box [$inst getBBox]
    lappend quad_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
set group_left [tcl::mathfunc::min {*}[lmap box $quad_boxes {lindex $box 0}]]
set group_right [tcl::mathfunc::max {*}[lmap box $quad_boxes {lindex $box 2}]]
set group_bottom [tcl::mathfunc::min {*}[lmap box $quad_boxes {lindex $box 1}]]
set group_top [tcl::mathfunc::max {*}[lmap box $quad_boxes {lindex $box 3}]]
set south_crossing [expr {$group_bottom - 20.0}]
set north_crossing [expr {$group_top + 20.0}]
set west_x [expr {$group_left - 40.0}]
set east_x [expr {$group_right + 40.0}]

# Cells left over the quads and in the central cross
# Global placement leaves about 230 of its own buffers over the quads, and some
# in the plain channels between them. Counted there, their nets had no pin in
# one of the channels and got no repeaters, and legalisation then put the
# buffer in a channel with a net straight across the quad. They are moved to
# the channel beside their quad, or on their side of the cross, before the nets
# are sorted. Taps stay where they are.
set group_middle [expr {($group_left + $group_right) / 2.0}]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x > $group_left && $x < $group_right && $y > $group_bottom && $y < $group_top} {
    set width [ord::dbu_to_microns [$master getWidth]]
    set new_x [expr {$x < $group_middle ? $group_left - 10.0 - $width : $group_right + 10.0}]
    $inst setLocation [ord::microns_to_dbu $new_x] [$box yMin]
    incr moved
  }
}
puts "Crossing: $moved cells moved off the quads and out of the cross"

proc side_of {x left right} {
  if {$x < $left + 1.0} {
    return west
  } elseif {$x > $right - 1.0} {
    return east
  }
  return middle
}

set crossing_nets {}
set channel_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set driver ""
  set loads [dict create west {} east {} middle {}]
  set beside [dict create west {} east {} middle {}]
  set strips [dict create south {} north {}]
  set heights {}
  foreach pin [$net getITerms] {
    set box [$pin getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [side_of $x $group_left $group_right]
    if {[$pin isOutputSignal]} {
      set driver [list $side $y]
    } else {
      dict lappend loads $side $pin
      if {$y > $group_bottom && $y < $group_top} {
        dict lappend beside $side $pin
      } elseif {$side eq "middle"} {
        dict lappend strips [expr {$y <= $group_bottom ? "south" : "north"}] $pin
      }
      lappend heights $y
    }
  }
  if {$driver eq ""} continue
  lassign $driver driver_side driver_y
  set west [dict get $loads west]
  set east [dict get $loads east]
  switch $driver_side {
    west { set crossing [expr {[llength $east] > 0}] }
    east { set crossing [expr {[llength $west] > 0}] }
    default { set crossing [expr {[llength $west] > 0 && [llength $east] > 0}] }
  }
  # A driver in the south or north strip with loads beside the quads on one
  # side only. Its buffering otherwise runs up the plain cross and straight
  # over a quad (the broadcast register after it was fenced in the south strip).
  if {!$crossing && $driver_side eq "middle" && ($driver_y < $group_bottom || $driver_y > $group_top)} {
    set strip [expr {$driver_y < $group_bottom ? "south" : "north"}]
    foreach side {west east} {
      if {[llength [dict get $beside $side]] > 0} {
        lappend channel_nets [list [$net getName] $strip $side [dict get $beside $side]]
      }
    }
  }
  # The same the other way, from a channel beside the quads into a strip
  if {$driver_side ne "middle" && $driver_y > $group_bottom && $driver_y < $group_top} {
    foreach strip {south north} {
      if {[llength [dict get $strips $strip]] > 0} {
        lappend channel_nets [list [$net getName] $strip $driver_side [dict get $strips $strip]]
      }
    }
  }
  if {!$crossing} continue
  set median [lindex [lsort -real $heights] [expr {[llength $heights] / 2}]]
  lappend crossing_nets [list [$net getName] {*}$driver $west $east $median]
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
}

proc sta_pins {pins} {
  return [lmap pin $pins {get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}]
}

set count 0
set south_count 0
set north_count 0
foreach crossing $crossing_nets {
  lassign $crossing name driver_side driver_y west east median
  # Nets driven from the south strip cross there, the others at the nearer crossing.
  set to_south [expr {abs($median - $south_crossing)}]
  set to_north [expr {abs($median - $north_crossing)}]
  if {$driver_y < $group_bottom || $to_south < $to_north} {
    set y $south_crossing
    incr south_count
  } else {
    set y $north_crossing
    incr north_count
  }
  # The repeater on the far side goes in first, so that the near one drives it.
  # A driver between the channels counts as west.
  if {$driver_side eq "east"} {
    set order [list west $west $west_x east $east $east_x]
  } else {
    set order [list east $east $east_x west $west $west_x]
  }
  lassign $order far_side far_pins far_x near_side near_pins near_x
  set far_buffer crossing_${count}_$far_side
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $name -load_pins [sta_pins $far_pins] \
    -location [list $far_x $y] -buffer_name $far_buffer -net_name ${far_buffer}_net
  # The new buffer's name gets a number appended, so it is found from its load.
  set far_input [[[driver_of [[lindex $far_pins 0] getNet]] getInst] findITerm A]
  set near_buffer crossing_${count}_$near_side
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $name \
    -load_pins [sta_pins [concat $near_pins [list $far_input]]] \
    -location [list $near_x $y] -buffer_name $near_buffer -net_name ${near_buffer}_net
  incr count
}
puts "Crossing repeaters: $count nets between the logic channels, $south_count below the quads and $north_count above"

# One repeater at the crossing height in the channel beside the quads
set channel_count 0
foreach item $channel_nets {
  lassign $item name strip side pins
  set y [expr {$strip eq "south" ? $south_crossing : $north_crossing}]
  set x [expr {$side eq "west" ? $west_x : $east_x}]
  set buffer crossing_${count}_$side
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $name -load_pins [sta_pins $pins] \
    -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
  incr count
  incr channel_count
}
puts "Channel repeaters: $channel_count nets between a strip and one logic channel"
