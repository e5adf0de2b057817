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

# The stock step reroutes incrementally after its repairs without
# -allow_congestion, so it stops on the overflow that the first call was
# allowed to leave (GRT-0116). Every incremental call gets the flag too.
if {[info commands ::vpu_stock_global_route] eq ""} {
  rename ::global_route ::vpu_stock_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::vpu_stock_global_route {*}$args]
  }
}

# A diode beside each macro input (flow/vpu_top/diodes.tcl)
# The ECO sources this file too, on a database that has them already.
if {(![info exists ::env(TOP_MACRO_DIODES)] || $::env(TOP_MACRO_DIODES)) &&
    [[ord::get_db_block] findInst ANTENNA_macro_1] eq "NULL"} {
  source $::env(TOP_FLOW)/diodes.tcl
}
