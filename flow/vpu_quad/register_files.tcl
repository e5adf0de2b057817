# vpu_quad register-file regions, before the first global placement

source $::env(COMMON_FLOW)/padding.tcl

# Each PE's register file gets a region of its own, given in um as
# "pe x0 y0 x1 y1 ..." (QUAD_RF_REGIONS). Left to itself the placer packed each
# file close to full density into a strip about 45 um wide on the west edge,
# two files to a corner, and global route overflowed there at 50%.
set regions [expr {[info exists ::env(QUAD_RF_REGIONS)] ? $::env(QUAD_RF_REGIONS) : ""}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
# Each edge on the site and row grid of the core: the legaliser left cells
# across an edge that was not (DPL-0008)
foreach {pe x0 y0 x1 y1} $regions {
  foreach {value pitch origin} [list $x0 $site_width [$core xMin] $x1 $site_width [$core xMin] \
                                    $y0 $row_height [$core yMin] $y1 $row_height [$core yMin]] {
    if {(round($value * $dbu) - $origin) % $pitch != 0} {
      error "register_files: PE $pe edge $value um is off the grid of [expr {$pitch / double($dbu)}] um from [expr {$origin / double($dbu)}] um"
    }
  }
}
foreach {pe x0 y0 x1 y1} $regions {
  set region [odb::dbRegion_create $block rf_pe$pe]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region rf_pe$pe]
  set prefix "g_pe\\\[$pe\\\].u_pe/u_register_file/"
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "register_files: no register-file cell of PE $pe"
  }
  puts "register_files: PE $pe, $count cells in ($x0 $y0) ($x1 $y1), type [$region getRegionType]"
}
