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
    if {[$inst getPlacementStatus] eq "FIRM" && [string match "u_lane$quad.*" [$inst getName]]} {
      $inst setPlacementStatus PLACED
      $group addInst $inst
    }
  }
  puts "Fence lane$quad: [llength [$group getInsts]] registers"
}
source $::env(TOP_FLOW)/scan.tcl
