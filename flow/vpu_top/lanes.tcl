# vpu_top after global placement

global_connect

# Lane fences
# The lane registers held FIRM through global placement (place.tcl) are released
# and fenced into their strips, so that legalisation and the later repairs move
# them only within the strip.
set block [ord::get_db_block]
foreach strip $::lane_strips {
  lassign $strip quad left bottom right top
  set region [odb::dbRegion_create $block lane$quad]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu [expr {$bottom - 2.72}]] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu [expr {$top + 2.72}]]
  set group [odb::dbGroup_create $region lane$quad]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [string match "u_lane$quad/*" [$inst getName]]} {
      $inst setPlacementStatus PLACED
      $group addInst $inst
    }
  }
  puts "Fence lane$quad: [llength [$group getInsts]] registers"
}
# Broadcast register
# The issue stage loads it from the operation input in the same cycle, so it
# is fenced in the south strip. Left free, the four quads it feeds pulled it
# to the centre of the quad group, 0.9 mm from the issue logic
# (runs/rtl_freeze.rst). place.tcl holds it beside the operation link through
# global placement, and the fence is drawn around it there: moved to the
# centre of the issue stage instead, it left its D inputs' gates 200 um
# behind, with 2.0 ns slews after routing.
set fence_x 0
set fence_y 0
set broadcast {}
foreach inst [$block getInsts] {
  if {[string match "u_issue.quad_op_*" [$inst getName]]} {
    lappend broadcast $inst
    set location [$inst getLocation]
    incr fence_x [lindex $location 0]
    incr fence_y [lindex $location 1]
  }
}
set fence_x [expr {$fence_x / [llength $broadcast]}]
set fence_y [expr {$fence_y / [llength $broadcast]}]
# A 150 x 27 um fence filled up once the antenna diodes came in, and the
# legaliser could not place a broadcast register (DPL-0017).
set half_width [ord::microns_to_dbu 120.0]
set half_height [ord::microns_to_dbu 27.2]
set region [odb::dbRegion_create $block broadcast]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$fence_x - $half_width}] [expr {$fence_y - $half_height}] \
  [expr {$fence_x + $half_width}] [expr {$fence_y + $half_height}]
set group [odb::dbGroup_create $region broadcast]
foreach inst $broadcast {
  $inst setPlacementStatus PLACED
  $group addInst $inst
}
puts [format "Fence broadcast: %d registers at %.1f %.1f" [llength $broadcast] \
  [ord::dbu_to_microns $fence_x] [ord::dbu_to_microns $fence_y]]

foreach flop [concat $::read_registers $::line_out_registers] {
  $flop setPlacementStatus PLACED
}

source $::env(TOP_FLOW)/scan.tcl
