# vpu_top scan chains, stitched by location after global placement

set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set port_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

proc scan_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Delay buffers count too: synthesis may leave a clkdlybuf4s15 on a scan port.
proc scan_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern {*buf_* *clkdlybuf* *dlygate* *dlymetal*} {
    if {[string match sky130_fd_sc_hd__$pattern $master]} { return 1 }
  }
  return 0
}

# Clock port and polarity behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_of {pin} {
  set net [$pin getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__*dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sky130_fd_sc_hd__*inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[scan_is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return {}
}

# A net left without loads goes, with the buffers that only fed it. A buffer
# driven straight from a port is kept as that port's buffer.
proc scan_drop_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [scan_loads $net]] == 0} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![scan_is_buffer $inst]} return
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [llength [$input getBTerms]] > 0} return
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Net on the core side of an input port, behind its port buffer if it has one
proc scan_port_net {bterm} {
  set net [$bterm getNet]
  set loads [scan_loads $net]
  if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

proc scan_output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Ring order around the quad group: clockwise from north in bands of one
# degree, each band walked outwards and the next inwards, so links stay short.
# Flops that the placer left between the quads would cost a jump across a quad
# in every band they fall in, so they are all taken in the band due south, from
# the central channel.
proc scan_ring_order {units group} {
  lassign $group left bottom right top
  set center_x [expr {($left + $right) / 2.0}]
  set center_y [expr {($bottom + $top) / 2.0}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set radius [expr {hypot($x - $center_x, $y - $center_y)}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      lappend keyed [list 180 [expr {$radius - 1e9}] $unit]
      continue
    }
    set angle [expr {atan2($y - $center_y, $x - $center_x) * 180.0 / acos(-1)}]
    set band [expr {int(fmod(450.0 - $angle, 360.0))}]
    lappend keyed [list $band [expr {$band % 2 ? -$radius : $radius}] $unit]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc scan_unit_flops {units} {
  set count 0
  foreach unit $units { incr count [llength [lindex $unit 2]] }
  return $count
}

# Top flops by clock
set clock_units [dict create clk {} host_clk {}]
set paired [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Synchronizer pairs
# A first stage is followed on its chain by the flop it feeds, so that its Q
# reaches only the second stage and never a lockup or a scan_out port.
set first_stages {}
foreach flop $flops {
  if {![regexp {\.stage1\$} [string map {\\ ""} [$flop getName]]]} continue
  set followers {}
  foreach load [scan_loads [[$flop findITerm Q] getNet]] {
    if {[[$load getMTerm] getName] eq "D"} { lappend followers [$load getInst] }
  }
  if {[llength $followers] != 1} {
    error "scan: synchronizer stage [$flop getName] feeds [llength $followers] flops"
  }
  dict set paired [[lindex $followers 0] getName] 1
  lappend first_stages [list $flop [lindex $followers 0]]
}

foreach flop $flops {
  if {[dict exists $paired [$flop getName]]} continue
  set members [list $flop]
  foreach pair $first_stages {
    if {[lindex $pair 0] eq $flop} { set members $pair }
  }
  set clock [scan_clock_of [$flop findITerm CLK]]
  if {[lindex $clock 1] ne "0" || ![dict exists $clock_units [lindex $clock 0]]} {
    error "scan: [$flop getName] is clocked by '$clock', not a rising clk or host_clk"
  }
  foreach member $members {
    if {[scan_clock_of [$member findITerm CLK]] ne $clock} {
      error "scan: [$member getName] and its synchronizer pair are on different clocks"
    }
  }
  dict lappend clock_units [lindex $clock 0] [list {*}[scan_center [$flop getBBox]] $members]
}

# Quad group
set quads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vpu_quad"} { lappend quads $inst }
}
if {[llength $quads] != 4} {
  error "scan: expected 4 vpu_quad instances, found [llength $quads]"
}
set group_box [[lindex $quads 0] getBBox]
set group_left [$group_box xMin]
set group_right [$group_box xMax]
set group_bottom [$group_box yMin]
set group_top [$group_box yMax]
foreach quad $quads {
  set box [$quad getBBox]
  set group_left [expr {min($group_left, [$box xMin])}]
  set group_right [expr {max($group_right, [$box xMax])}]
  set group_bottom [expr {min($group_bottom, [$box yMin])}]
  set group_top [expr {max($group_top, [$box yMax])}]
}
set center_x [expr {($group_left + $group_right) / 2.0}]

# RTL segments
# The RTL runs every chain from scan_in through its quad chains, with their
# lockups, to scan_out. Walk each one back from its port to find its end, and
# stop on anything but buffers, lockups and quad chains.
proc scan_segment {block chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set end ""
  set elements {}
  while 1 {
    if {$net eq "NULL"} {
      error "scan: chain $chain is open after [llength $elements] RTL elements"
    }
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port ne ""} {
      if {$port ne "scan_in\[$chain\]"} {
        error "scan: chain $chain reaches port $port in the RTL"
      }
      if {$end eq ""} { set end [list port] }
      break
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      error "scan: chain $chain net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "vpu_quad"} {
      if {![regexp {^scan_out\[(\d)\]$} [[$driver getMTerm] getName] -> k]} {
        error "scan: chain $chain passes through [$inst getName]/[[$driver getMTerm] getName]"
      }
      if {$end eq ""} { set end [list quad $inst $k] }
      lappend elements "[$inst getName].$k"
      set net [[$inst findITerm "scan_in\[$k\]"] getNet]
    } elseif {[string match sky130_fd_sc_hd__dlxtn* $master]} {
      lappend elements lockup
      set net [[$inst findITerm D] getNet]
    } elseif {[scan_is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: chain $chain passes through [$inst getName] ($master) in the RTL"
    }
  }
  return [list $end [lreverse $elements]]
}

# Top arcs
# The clk flops are cut along the ring into an east arc and a west arc of a
# quarter each, for the chains that carry two quad chains, and a south arc for
# the chain of top flops alone.
set group [list $group_left $group_bottom $group_right $group_top]
set ring [scan_ring_order [dict get $clock_units clk] $group]
set quarter [expr {[scan_unit_flops $ring] / 4}]
set east_end 0
for {set count 0} {$count < $quarter} {incr east_end} {
  incr count [llength [lindex $ring $east_end 2]]
}
set west_start [llength $ring]
for {set count 0} {$count < $quarter} {} {
  incr west_start -1
  incr count [llength [lindex $ring $west_start 2]]
}
set east_arc [lrange $ring 0 [expr {$east_end - 1}]]
set south_arc [lrange $ring $east_end [expr {$west_start - 1}]]
set west_arc [lreverse [lrange $ring $west_start end]]
set host_arc [scan_ring_order [dict get $clock_units host_clk] $group]

proc scan_top_items {units} {
  set items {}
  foreach unit $units {
    foreach flop [lindex $unit 2] { lappend items $flop }
  }
  return $items
}

# Chains 2 and 4 leave the north quads, u_quad3 and u_quad2, so each arc starts
# at the north and runs down its side of the group. Chain 7 holds the host_clk
# flops alone.
set plan [dict create \
  2 [scan_top_items $west_arc] \
  3 [scan_top_items $south_arc] \
  4 [scan_top_items $east_arc] \
  7 [scan_top_items $host_arc]]

set enable [scan_port_net [$block findBTerm scan_en]]

# Stitch
# The top flops go between the end of the RTL segment and scan_out, so no quad
# pin changes its net. A dlxtn lockup, open while its clock is low, goes
# between a quad chain and the top flops after it. It holds the launched bit
# for half a cycle, which covers the difference between the quad's clock
# insertion and the top's.
set lockups 0
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  lassign [scan_segment $block $chain] end segment
  set top_flops 0
  set chain_lockups 0
  if {![dict exists $plan $chain]} {
    puts [format "vpu_top: chain %d has the RTL segment {%s} alone" $chain [join $segment " "]]
    continue
  }

  # Old path to the port, with the buffers that only fed it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  scan_drop_dangling $old

  if {[lindex $end 0] eq "quad"} {
    lassign $end kind quad k
    set launch_pin [$quad findITerm "scan_out\[$k\]"]
    set launch_clock [[$quad findITerm clk] getNet]
    set previous [scan_output_net $launch_pin scan_[$quad getName]_out_$k]
    set level [$quad getName]
  } else {
    set previous [scan_port_net [$block findBTerm "scan_in\[$chain\]"]]
    set level top
  }

  foreach flop [dict get $plan $chain] {
    if {$level ne "top"} {
      set name scan_lockup_${chain}_$chain_lockups
      set lockup [odb::dbInst_create $block $lockup_master $name]
      lassign [scan_center [$launch_pin getBBox]] pin_x pin_y
      set offset [ord::microns_to_dbu 12.0]
      set x [expr {$pin_x < $center_x ? $pin_x - $offset - [$lockup_master getWidth] : $pin_x + $offset}]
      $lockup setLocation $x $pin_y
      $lockup setPlacementStatus PLACED
      [$lockup findITerm D] connect $previous
      [$lockup findITerm GATE_N] connect $launch_clock
      set previous [odb::dbNet_create $block ${name}_q]
      [$lockup findITerm Q] connect $previous
      incr chain_lockups
      set level top
    }

    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $enable
    set previous [scan_output_net [$flop findITerm Q] scan_q_[$flop getId]]
    incr top_flops
  }

  set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
  lassign [scan_center [[lindex [$port getBPins] 0] getBBox]] port_x port_y
  $buffer setLocation $port_x [expr {$port_y + [ord::microns_to_dbu 15.0]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block scan_out_net_$chain]
  [$buffer findITerm X] connect $port_net
  $port connect $port_net

  incr lockups $chain_lockups
  puts [format "vpu_top: chain %d has the RTL segment {%s}, then %d top flops and %d lockups" \
    $chain [join $segment " "] $top_flops $chain_lockups]
}

puts "vpu_top: [llength $flops] top scan flops on $chain chains after the RTL segments, $lockups lockups added"
