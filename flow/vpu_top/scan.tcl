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

proc scan_is_buffer {inst} {
  return [string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]]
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

# Quad chains
# Each quad's chain ports face one logic channel. Per channel, quads go from
# south to north and chains in port order.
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

set sides [dict create west {} east {}]
foreach quad $quads {
  lassign [scan_center [[$quad findITerm "scan_in\[0\]"] getBBox]] pin_x pin_y
  lassign [scan_center [$quad getBBox]] quad_x quad_y
  dict lappend sides [expr {$pin_x < $center_x ? "west" : "east"}] [list $quad_y $quad]
}
set segments [dict create]
foreach side {west east} {
  set side_quads [lsort -integer -index 0 [dict get $sides $side]]
  if {[llength $side_quads] != 2} {
    error "scan: [llength $side_quads] quads have their chain ports on the $side channel"
  }
  dict set segments $side {}
  foreach entry $side_quads {
    for {set k 0} {$k < 4} {incr k} {
      dict lappend segments $side [list quad [lindex $entry 1] $k]
    }
  }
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
set east_arc [lreverse [lrange $ring 0 [expr {$east_end - 1}]]]
set south_arc [lrange $ring $east_end [expr {$west_start - 1}]]
set west_arc [lrange $ring $west_start end]
set host_arc [scan_ring_order [dict get $clock_units host_clk] $group]

proc scan_top_items {units} {
  set items {}
  foreach unit $units {
    foreach flop [lindex $unit 2] { lappend items [list flop $flop] }
  }
  return $items
}

# Chains 0 to 6 shift on clk, from the west channel to the east, and chain 7
# holds the host_clk flops alone.
set west [dict get $segments west]
set east [dict get $segments east]
set plan [list \
  [lrange $west 0 2] \
  [lrange $west 3 5] \
  [concat [scan_top_items $west_arc] [lrange $west 6 7]] \
  [scan_top_items $south_arc] \
  [concat [scan_top_items $east_arc] [lrange $east 6 7]] \
  [lrange $east 3 5] \
  [lrange $east 0 2] \
  [scan_top_items $host_arc]]

# Old scan nets
# The RTL ties every quad scan_in to a top scan_in until here.
foreach quad $quads {
  for {set k 0} {$k < 4} {incr k} {
    set pin [$quad findITerm "scan_in\[$k\]"]
    set net [$pin getNet]
    $pin disconnect
    scan_drop_dangling $net
  }
}

set enable [scan_port_net [$block findBTerm scan_en]]
set clock_net [[$block findBTerm clk] getNet]

# Stitch
# A dlxtn lockup, open while its clock is low, goes wherever a chain passes
# between the top and a quad or between quads. It holds the launched bit for
# half a cycle against the quads' larger insertion delay.
set lockups 0
for {set chain 0} {$chain < [llength $plan]} {incr chain} {
  set previous [scan_port_net [$block findBTerm "scan_in\[$chain\]"]]
  set level ""
  set launch_clock ""
  set top_flops 0
  set quad_chains {}
  set chain_lockups 0

  foreach item [lindex $plan $chain] {
    lassign $item kind inst k
    if {$kind eq "flop"} {
      set item_level top
      set input_pin [$inst findITerm SCD]
    } else {
      set item_level [$inst getName]
      set input_pin [$inst findITerm "scan_in\[$k\]"]
    }

    if {$level ne "" && $level ne $item_level} {
      set name scan_lockup_${chain}_$chain_lockups
      set lockup [odb::dbInst_create $block $lockup_master $name]
      if {$kind eq "quad"} {
        set near $input_pin
      } else {
        set near $launch_pin
      }
      lassign [scan_center [$near getBBox]] pin_x pin_y
      set offset [ord::microns_to_dbu 12.0]
      set x [expr {$pin_x < $center_x ? $pin_x - $offset - [$lockup_master getWidth] : $pin_x + $offset}]
      $lockup setLocation $x $pin_y
      $lockup setPlacementStatus PLACED
      [$lockup findITerm D] connect $previous
      [$lockup findITerm GATE_N] connect $launch_clock
      set previous [odb::dbNet_create $block ${name}_q]
      [$lockup findITerm Q] connect $previous
      incr chain_lockups
    }

    $input_pin connect $previous
    if {$kind eq "flop"} {
      [$inst findITerm SCE] connect $enable
      set launch_pin [$inst findITerm Q]
      set launch_clock $clock_net
      set previous [scan_output_net $launch_pin scan_q_[$inst getId]]
      incr top_flops
    } else {
      set launch_pin [$inst findITerm "scan_out\[$k\]"]
      set launch_clock [[$inst findITerm clk] getNet]
      set previous [scan_output_net $launch_pin scan_[$inst getName]_out_$k]
      lappend quad_chains "[$inst getName].$k"
    }
    set level $item_level
  }

  # The RTL ties scan_out low. The tie goes once its net has no other load.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [scan_loads $tied]] == 0} {
    set tie [scan_driver $tied]
    odb::dbNet_destroy $tied
    if {$tie ne ""} {
      set used 0
      foreach iterm [[$tie getInst] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy [$tie getInst] }
    }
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
  puts [format "vpu_top: chain %d has %d top flops, quad chains {%s}, %d lockups" \
    $chain $top_flops [join $quad_chains " "] $chain_lockups]
}

puts "vpu_top: [llength $flops] top scan flops and 16 quad chains on [llength $plan] chains, $lockups lockups"
