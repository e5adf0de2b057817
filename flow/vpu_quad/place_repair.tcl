# vpu_quad setup repair after detailed placement

# The stock placement repairs only slew and load, which left the ring outputs
# 0.86 ns short. Hold waits for the clock tree, since clocks are still ideal here.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
