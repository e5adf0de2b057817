# vpu_quad global route settings

source $::env(COMMON_FLOW)/padding.tcl

# Layer adjustments
# Overflow was all vertical, around the register files and multipliers, so met2
# and met4 keep nearly all their tracks. met1 holds the rails and the pin access
# and is reduced most. met3 is under a third used, and with the port diodes
# 8 of the 12 units left over were on met3 beside the clock pin, so it keeps
# 95% of its tracks. The 5 units left after that were all horizontal, in the
# north-east corner where PE 2's register file sits at 80% cell density beside
# the clock root, so met1 gives up 35% rather than 40%.
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.0
