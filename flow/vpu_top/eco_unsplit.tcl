# vpu_top ECO edit for the trial rounds of runs/top_route_7.rst: takes back the
# clock buffers that eco_edit.tcl put on groups across a macro from their net's
# driver. In the trial, the net from clkbuf_leaf_13_clk_east below u_sram_2_1
# to the buffer of a group beside the SRAM's north-west corner was routed over
# the SRAM on met1 and kept four shorts with it through two rounds. The edit
# now leaves such groups on their net, so make does not run this file; it is
# the edit of the trial's last round (ECO_EDIT_TCL), with the buffers named
# in ECO_UNSPLIT (instance names).

set unsplit {}
foreach name $::env(ECO_UNSPLIT) {
  set cells [get_cells -hierarchical $name]
  if {[llength $cells] != 1} {
    error "eco unsplit: [llength $cells] instances match $name"
  }
  lappend unsplit [lindex $cells 0]
}
# remove_buffers takes each instance as an argument of its own
remove_buffers {*}$unsplit
foreach name $::env(ECO_UNSPLIT) {
  if {[llength [get_cells -hierarchical $name]] != 0} {
    error "eco unsplit: $name is still there"
  }
}
puts "eco unsplit: [llength $unsplit] clock buffers taken back: $::env(ECO_UNSPLIT)"
