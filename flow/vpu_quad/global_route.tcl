# vpu_quad global route settings

source $::env(COMMON_FLOW)/padding.tcl

# Layer adjustments
# Overflow was all vertical, around the register files and multipliers, so met2
# and met4 keep nearly all their tracks. met1 holds the rails and the pin access
# and is reduced most. met3 is half empty either way.
set_global_routing_layer_adjustment met1 0.4
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.0
