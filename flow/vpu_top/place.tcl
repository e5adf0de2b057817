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
