# vpu_top before global routing

source $::env(TOP_FLOW)/padding.tcl

# Less capacity on the lower layers, which the pin escapes of cells crowd.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_routing_layers -signal met1-met4 -clock met3-met4
