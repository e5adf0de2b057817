# vpu_top before global routing

source $::env(TOP_FLOW)/padding.tcl

# Less capacity on the lower layers, which the pin escapes of cells crowd. The
# first top runs took 0.6, 0.45, 0.2 and 0.15, and the two logic channels then
# ran out of vertical tracks. The top's cells are sparse and its overflow is
# long buses running up the logic channels, so met2 keeps more of its tracks.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
