# vpu_top after global routing

# Congestion map for the picture and the region counts (make vpu_top-congestion)
if {[catch {gui::dump_heatmap Routing $::env(OBJECTS_DIR)/congestion.csv} message]} {
  puts "No congestion map written: $message"
}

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
