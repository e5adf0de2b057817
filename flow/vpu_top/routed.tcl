# vpu_top after global routing

# Congestion map for the picture and the region counts (make vpu_top-congestion)
if {[catch {gui::dump_heatmap Routing $::env(OBJECTS_DIR)/congestion.csv} message]} {
  puts "No congestion map written: $message"
}
