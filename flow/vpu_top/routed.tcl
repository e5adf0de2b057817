# vpu_top after global routing

# Congestion map for the picture and the region counts (make vpu_top-congestion)
if {[catch {gui::dump_heatmap Routing $::env(OBJECTS_DIR)/congestion.csv} message]} {
  puts "No congestion map written: $message"
}

# Slews and loads on global-route parasitics
# Repair at placement works to 20% under the limits, but the routed top still
# had 142 pins over the slew limit in func at the slow corner, among them SRAM
# data inputs and antenna diodes on long channel nets (runs/top_route_6.rst).
# The stock repair after global routing is off (SKIP_INCREMENTAL_REPAIR); here
# only slews, loads and fanout are repaired, with the same margins, and the
# changed nets are routed again with congestion allowed, as the first route was.
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Legalisation, then a site of clearance beside each tie cell
# With the tie-cell padding set, detailed placement of these repair buffers
# crashed in its padding check (signal 11 in PlacementDRC::checkPadding, on the
# top of 246ef2c, twice), so the legaliser runs with the padding off. A second
# legaliser pass with the padding on crashed the same way on the top of
# 1b49541, and again in a session of its own on the first pass's database: the
# search for the tie cell of u_sram_2_1 that the first pass had left against a
# nand2_1, 4 um from the end of its row. So each tie cell that the first pass
# left within a site of another cell moves, on its own row, to the nearest free
# stretch that leaves a site clear on each side (top_tie_clearance below), and
# no other cell moves. The padding stays off until the antenna repair below is
# done.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
detailed_placement

proc top_tie_clearance {} {
  set block [ord::get_db_block]
  set site 460
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set moved 0
  set kept 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set box [$inst getBBox]
    set y [$box yMin]
    set x0 [$box xMin]
    set width [expr {[$box xMax] - $x0}]
    set others {}
    foreach entry [dict get $by_row $y] {
      if {[lindex $entry 2] ne $inst} { lappend others $entry }
    }
    set crowded 0
    foreach entry $others {
      lassign $entry ox0 ox1
      if {$ox1 > $x0 - $site && $ox0 < $x0 + $width + $site} { set crowded 1 }
    }
    if {!$crowded} {
      incr kept
      continue
    }
    # the nearest site-aligned place whose stretch, a site wider on each side,
    # lies inside one row segment and clear of every other cell of the row
    set best ""
    foreach segment [dict get $segments $y] {
      lassign $segment sx0 sx1
      foreach entry [concat [list [list $sx0 $sx0 ""]] $others] {
        set candidate [expr {[lindex $entry 1] + $site}]
        if {$candidate < $sx0 + $site} { set candidate [expr {$sx0 + $site}] }
        set candidate [expr {$sx0 + (($candidate - $sx0 + $site - 1) / $site) * $site}]
        if {$candidate + $width + $site > $sx1} continue
        set clear 1
        foreach other $others {
          lassign $other ox0 ox1
          if {$ox1 > $candidate - $site && $ox0 < $candidate + $width + $site} {
            set clear 0
            break
          }
        }
        if {$clear && ($best eq "" || abs($candidate - $x0) < abs($best - $x0))} {
          set best $candidate
        }
      }
    }
    if {$best eq ""} {
      error "top_tie_clearance: no free stretch on the row of [$inst getName]"
    }
    lassign [$inst getLocation] lx ly
    $inst setLocation [expr {$lx + $best - $x0}] $ly
    dict set by_row $y [concat $others [list [list $best [expr {$best + $width}] $inst]]]
    puts [format "Tie cell %s moved %.2f um for a site of clearance" [$inst getName] [expr {($best - $x0) / 1000.0}]]
    incr moved
  }
  puts "Tie cells: $moved moved, $kept already clear"
}
top_tie_clearance
check_placement -verbose
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Antennas
# Jumpers first, which move no cell: on the first routed top they cleared 634
# of 1,135 nets in about a minute. Diodes then take what is left, with the
# router's incremental pass. Both work to 10% below the limit, since detailed
# routing lengthens some nets beyond their guides.
repair_antennas -jumper_only -ratio_margin 10 -allow_congestion
repair_antennas -iterations 3 -ratio_margin 10 -allow_congestion
global_connect
# The diodes' legalisation keeps the tie-cell padding off too: with it on, it
# crashed in the same padding check on the top of 1b49541 once the tie cells
# had their clearance. A tie cell that a diode now abuts moves as above, and
# its nets are routed again.
global_route -start_incremental -allow_congestion
top_tie_clearance
global_route -end_incremental -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
