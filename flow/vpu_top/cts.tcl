# vpu_top after the clock tree

# Port budgets
# The SDC is read again once the tree exists, so that each port delay counts from
# the mean arrival at the top's registers. Repair runs here rather than in the
# stock step, which would repair against the budgets from before the tree.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
