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

# Legalisation in two passes
# With the tie-cell padding set, detailed placement of these repair buffers
# crashed in its padding check (signal 11 in PlacementDRC::checkPadding, on the
# top of 246ef2c, twice). The first pass places them with the padding off, the
# second moves what the padding needs from there.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
detailed_placement
source $::env(TOP_FLOW)/padding.tcl
detailed_placement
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
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
