# vpu_top keep-outs before global placement

source $::env(TOP_FLOW)/padding.tcl

set block [ord::get_db_block]

proc bounds {block master_name} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set box [$inst getBBox]
    lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  return $boxes
}

# Central channels
# Only the abutting ring wires and the clock trunk cross them, so the placer keeps out.
set quads [bounds $block vpu_quad]
set left_edges [lsort -real [lmap box $quads {lindex $box 0}]]
set bottom_edges [lsort -real [lmap box $quads {lindex $box 1}]]
set right_edges [lsort -real [lmap box $quads {lindex $box 2}]]
set top_edges [lsort -real [lmap box $quads {lindex $box 3}]]
set group_llx [lindex $left_edges 0]
set group_lly [lindex $bottom_edges 0]
set group_urx [lindex $right_edges end]
set group_ury [lindex $top_edges end]
set channel_west [lindex $right_edges 0]
set channel_east [lindex $left_edges end]
set channel_south [lindex $top_edges 0]
set channel_north [lindex $bottom_edges end]
create_blockage -region [list $channel_west $group_lly $channel_east $group_ury] -soft
create_blockage -region [list $group_llx $channel_south $group_urx $channel_north] -soft

# SRAM gap mouths
# Left free, the placer packs the ends of the gaps that open on the logic channels,
# and global routing then overflows there. The read registers stay at the dout pins further in.
set mouth_depth 40.0
set srams [bounds $block $::env(SRAM_NAME)]
set die_center [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0}]
foreach side {west east} {
  set column {}
  foreach box $srams {
    set is_west [expr {[lindex $box 0] < $die_center}]
    if {($side eq "west") == $is_west} { lappend column $box }
  }
  set column [lsort -real -index 1 $column]
  for {set slot 0} {$slot < [llength $column] - 1} {incr slot} {
    set lower [lindex $column $slot]
    set upper [lindex $column [expr {$slot + 1}]]
    if {$side eq "west"} {
      set inner [lindex $lower 2]
      set region [list [expr {$inner - $mouth_depth}] [lindex $lower 3] $inner [lindex $upper 1]]
    } else {
      set inner [lindex $lower 0]
      set region [list $inner [lindex $lower 3] [expr {$inner + $mouth_depth}] [lindex $upper 1]]
    }
    create_blockage -region $region -soft
  }
}

# Lane registers
# Each lane's beat and row registers go beside its own SRAM pair, so that a
# column carries one write bus and the read buses of its two lanes, and no SRAM
# read data crosses the die. The placer's regions are not used here, because it
# counted far more fixed area in a 60 um strip than the strip holds and
# diverged. Instead the registers are set out in the strip and held FIRM
# through global placement, and lanes.tcl then fences them there for
# legalisation. Only registers keep their lane's name after synthesis.
# Each lane is kept whole in synthesis (vpu_line_lane), so its names carry a
# slash after the lane.
#
# Row registers of SRAM s sit below the middle of the gap at its dout1 edge,
# beat registers above the middle of the gap at its din0 edge, five to a row
# on every other row, in order of bit.
set lane_offset 8.0
set lane_width 60.0
set row_height 2.72
set site_width 0.46
set core_lly [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set lower_box [[$block findInst u_sram_0_1.u_macro] getBBox]
set upper_box [[$block findInst u_sram_0_0.u_macro] getBBox]
set sram_gap [ord::dbu_to_microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]
set ::lane_strips {}
for {set quad 0} {$quad < 4} {incr quad} {
  set strip_bottom 1e9
  set strip_top -1e9
  foreach half {0 1} {
    set box [[$block findInst u_sram_${quad}_${half}.u_macro] getBBox]
    set sram_left [ord::dbu_to_microns [$box xMin]]
    set sram_right [ord::dbu_to_microns [$box xMax]]
    set sram_bottom [ord::dbu_to_microns [$box yMin]]
    set sram_top [ord::dbu_to_microns [$box yMax]]
    if {$sram_left < $die_center} {
      set left [expr {$sram_right + $lane_offset}]
    } else {
      set left [expr {$sram_left - $lane_offset - $lane_width}]
    }
    set left [expr {round($left / $site_width) * $site_width}]

    set low [expr {$half * 32}]
    set high [expr {$low + 31}]
    set groups [list \
      out_row [expr {$sram_top + $sram_gap / 2.0}] -1 \
      in_row [expr {$sram_bottom - $sram_gap / 2.0}] 1]
    foreach {kind start direction} $groups {
      set members {}
      set pattern [format {^u_lane%d[./]%s\[(\d+)\]\[(\d+)\]} $quad $kind]
      foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]] -> buffer bit]
            && $bit >= $low && $bit <= $high} {
          lappend members [list $bit $buffer $inst]
        }
      }
      set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
      set start_row [expr {round(($start - $core_lly) / $row_height)}]
      for {set index 0} {$index < [llength $members]} {incr index} {
        set inst [lindex $members $index 2]
        set row [expr {$start_row + $direction * (2 * ($index / 5) + 1)}]
        set x [expr {$left + ($index % 5) * 12.42}]
        set y [expr {$core_lly + $row * $row_height}]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
        $inst setPlacementStatus FIRM
        set strip_bottom [expr {min($strip_bottom, $y)}]
        set strip_top [expr {max($strip_top, $y + $row_height)}]
      }
    }
  }
  set write_flag [$block findInst "u_lane$quad/line_write\$_DFF_PN0_"]
  if {$write_flag ne "NULL"} {
    set x [expr {$left + 2 * 12.42}]
    set y [expr {$core_lly + round(($sram_bottom - $sram_gap / 2.0 - $core_lly) / $row_height) * $row_height}]
    $write_flag setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $write_flag setPlacementStatus FIRM
  }
  lappend ::lane_strips [list $quad $left $strip_bottom [expr {$left + $lane_width}] $strip_top]
  puts [format "Lane %d registers set out in %.2f %.2f %.2f %.2f" $quad $left $strip_bottom \
    [expr {$left + $lane_width}] $strip_top]
}

# SRAM read registers
# Each read register sits just beyond its dout1 pin, in the gap above its SRAM
# or, for the top SRAM of a column, in the row strip. Left to the placer, those
# of the top SRAMs drifted towards the logic channel and loaded dout1 past its
# limit (DR-12). They are held FIRM through global placement and released with
# the lane registers (lanes.tcl).
set ::read_registers {}
set read_flops [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(u_sram_\d_\d)\.read_data\[(\d+)\]} $name -> sram bit]} {
    dict set read_flops $sram $bit $inst
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
  set sram [string map {.u_macro ""} [$inst getName]]
  set top [ord::dbu_to_microns [[$inst getBBox] yMax]]
  set row [expr {ceil(($top + 4.0 - $core_lly) / $row_height) + 1}]
  for {set bit 0} {$bit < 32} {incr bit} {
    if {![dict exists $read_flops $sram $bit]} {
      error "place.tcl: no read register $sram.read_data\[$bit\]"
    }
    set flop [dict get $read_flops $sram $bit]
    set pin [[$inst findITerm "dout1\[$bit\]"] getBBox]
    set x [expr {round(([ord::dbu_to_microns [$pin xMin]] - 4.0) / $site_width) * $site_width}]
    set y [expr {$core_lly + ($row + $bit % 2) * $row_height}]
    $flop setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $flop setOrient [expr {int($row + $bit % 2) % 2 ? "MX" : "R0"}]
    $flop setPlacementStatus FIRM
    lappend ::read_registers $flop
  }
}
puts "SRAM read registers set out at their dout1 pins: [llength $::read_registers]"

# Broadcast register
# It feeds all four quads, so global placement pulled it to the centre of the
# quad group, and its input cone followed it into the logic channels at mid
# height. Fenced in the south strip only afterwards, it then had its D inputs
# routed across a quad from there. It is held FIRM beside the operation link
# through global placement, so that the cone stays in the south strip, and
# lanes.tcl releases it into its fence.
set op_x 0.0
set op_pins 0
foreach bterm [$block getBTerms] {
  if {![string match "op_data*" [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    set op_x [expr {$op_x + [ord::dbu_to_microns [[$bpin getBBox] xMin]]}]
    incr op_pins
  }
}
if {$op_pins == 0} {
  error "place.tcl: no op_data pins"
}
set op_x [expr {$op_x / $op_pins}]
set ::broadcast_registers {}
foreach inst [$block getInsts] {
  if {[string match "u_issue.quad_op_*" [string map {\\ ""} [$inst getName]]]} {
    lappend ::broadcast_registers $inst
  }
}
set columns 13
set first_row [expr {round(180.0 / $row_height)}]
set index 0
foreach flop $::broadcast_registers {
  set x [expr {round(($op_x + ($index % $columns - $columns / 2) * 16.0) / $site_width) * $site_width}]
  set row [expr {$first_row + 2 * ($index / $columns)}]
  $flop setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$core_lly + $row * $row_height}]]
  $flop setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $flop setPlacementStatus FIRM
  incr index
}
puts [format "Broadcast registers held beside the operation link: %d at x %.1f" $index $op_x]

# Line output registers
# The lout registers drive the east edge, but global placement pulled them to
# the west logic channel, among the west lanes they read, and the east lanes'
# data then crossed the die twice on its way in, with the port path crossing
# it once more on its way out (-1.49 ns into lout_data after routing,
# runs/top_route_5.rst). They are held FIRM beside their ports through global
# placement, so that the output mux follows them, and lanes.tcl releases them.
set ::line_out_registers {}
set line_out_flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_line_out\.(lout_data\[\d+\]|lout_last|lout_valid)\$} $name -> port]} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "place.tcl: no port $port for $name"
    }
    set bpin [lindex [$bterm getBPins] 0]
    lappend line_out_flops [list [ord::dbu_to_microns [[$bpin getBBox] yMin]] $inst]
  }
}
if {[llength $line_out_flops] != 66} {
  error "place.tcl: [llength $line_out_flops] line output registers, 66 expected"
}
set core_urx [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set columns 6
set first_row [expr {round((30.0 - $core_lly) / $row_height)}]
set index 0
foreach entry [lsort -real -index 0 $line_out_flops] {
  set flop [lindex $entry 1]
  set x [expr {floor(($core_urx - 4.0 - ($columns - $index % $columns) * 16.0) / $site_width) * $site_width}]
  set row [expr {$first_row + 2 * ($index / $columns)}]
  $flop setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$core_lly + $row * $row_height}]]
  $flop setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $flop setPlacementStatus FIRM
  lappend ::line_out_registers $flop
  incr index
}
puts [format "Line output registers held beside their ports: %d" $index]
