# vpu_top macro placement and keep-outs

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set site_width 0.46
set row_height 2.72

proc snap {value pitch {origin 0.0}} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Quad group
set quads [instances_of $block vpu_quad]
if {[llength $quads] != 4} {
  error "expected 4 instances of vpu_quad, found [llength $quads]"
}
set quad_master [[$block findInst [lindex $quads 0]] getMaster]
set quad_width [ord::dbu_to_microns [$quad_master getWidth]]
set quad_height [ord::dbu_to_microns [$quad_master getHeight]]

# The quads block met1 to met4, the top's signal layers, so every wire between
# the two logic channels must pass below the group or above it. The channels of
# the central cross are plain (20.24 um, at most 25 um by the specification)
# and carry only the abutting ring wires and the clock trunk. With 166 um
# between the rows the cross was a logic channel and still overflowed, so the
# crossing now runs in a south strip of 300 um and in the strip above the group
# (flow/vpu_top/crossing.tcl).
set south_strip 300.0
set row_gap [expr {44 * $site_width}]
set channel_x [expr {44 * $site_width}]
set center_x [expr {($core_llx + $core_urx) / 2.0}]
set group_llx [snap [expr {$center_x - $channel_x / 2.0 - $quad_width}] $site_width $core_llx]
set group_lly [snap [expr {$core_lly + $south_strip}] $row_height $core_lly]
set right_x [expr {$group_llx + $quad_width + $channel_x}]
set upper_y [expr {$core_lly + ceil(($group_lly + $quad_height + $row_gap - $core_lly) / $row_height) * $row_height}]
set group_ury [expr {$upper_y + $quad_height}]

place_macro -macro_name [lindex $quads 0] -location [list $group_llx $group_lly] -orientation R0 -exact
place_macro -macro_name [lindex $quads 1] -location [list $right_x $group_lly] -orientation MY -exact
place_macro -macro_name [lindex $quads 2] -location [list $right_x $upper_y] -orientation R180 -exact
place_macro -macro_name [lindex $quads 3] -location [list $group_llx $upper_y] -orientation MX -exact

# SRAM columns
# Sorted by name, SRAM 2q and 2q+1 belong to quad q (q.0 then q.1).
set srams [instances_of $block $::env(SRAM_NAME)]
if {[llength $srams] != 8} {
  error "expected 8 instances of $::env(SRAM_NAME), found [llength $srams]"
}
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# The global router's tiles are 6.9 um square. SRAMs whose top edge lay 0.8 um
# above a tile boundary routed, and 2.5 or 3.6 um above one they overflowed.
# The columns are centred on the gap between the quad rows, so that the rows,
# mirrored about it, see their SRAMs at the same heights. flow/vpu_quad/pins.tcl
# places the memory pins for this pitch and row gap.
set edge_grid 6.9
set edge_offset 0.8
set sram_pitch [expr {78 * $edge_grid}]
set group_middle [expr {($group_lly + $group_ury) / 2.0}]
set first_top [snap [expr {$group_middle - 1.5 * $sram_pitch + $sram_height / 2.0}] $edge_grid $edge_offset]

# Each column from the bottom: q.1 of the lower quad, q.0 of it, q.0 and q.1 of the upper quad.
# q.0 feeds the MIMD fetch every cycle, so it takes the slot nearer its quad.
set west_column [list [lindex $srams 1] [lindex $srams 0] [lindex $srams 6] [lindex $srams 7]]
set east_column [list [lindex $srams 3] [lindex $srams 2] [lindex $srams 4] [lindex $srams 5]]
set west_x $core_llx
set east_x [expr {$core_urx - $sram_width}]

for {set slot 0} {$slot < 4} {incr slot} {
  set y [expr {$first_top + $slot * $sram_pitch - $sram_height}]
  place_macro -macro_name [lindex $west_column $slot] -location [list $west_x $y] -orientation MY -exact
  place_macro -macro_name [lindex $east_column $slot] -location [list $east_x $y] -orientation R0 -exact
}

foreach name [concat $srams $quads] {
  [$block findInst $name] setPlacementStatus FIRM
}

set logic_channel [expr {$group_llx - ($west_x + $sram_width)}]
set east_channel [expr {$east_x - ($right_x + $quad_width)}]
puts [format "Floorplan: SRAM tops from %.2f at a pitch of %.2f, logic channels %.2f and %.2f um, quad rows at %.2f and %.2f, %.2f um apart" \
  $first_top $sram_pitch $logic_channel $east_channel $group_lly $upper_y [expr {$upper_y - $group_lly - $quad_height}]]
