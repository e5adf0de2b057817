# vpu_quad ECO edit: entry clocks of the register files, before the repair
#
# The tree's entry-clock subtrees were cut down to a clkbuf_2 root and two
# clkbuf_8 sink buffers (flow/vpu_quad/cts.tcl), which relieved the register
# files, but their registers then stood 0.3 ns behind the tree's other
# registers at the slow corner: sign-off read a port-register skew of
# 0.316 ns against 0.3 ns (14 of 1,799 port registers over, all in register
# files), and a ring input, whose budget counts from the mean arrival of the
# port registers, missed setup by 0.117 ns (runs/quad_route_6.rst). The root
# buffer drives only the two sink buffers, so it is taken out, and the entry
# clock gate is taken up to sdlclkp_2 to drive them itself.
set eco_clock_roots [get_cells {clkbuf_0_*entry_clock*}]
set eco_clock_gates [get_cells -hierarchical {*u_register_file/g_entry*u_gate/u_cell}]
if {[llength $eco_clock_roots] != 64 || [llength $eco_clock_gates] != 64} {
  error "eco_clock.tcl: [llength $eco_clock_roots] entry-clock roots and [llength $eco_clock_gates] entry gates, 64 of each expected"
}
foreach eco_clock_root $eco_clock_roots {
  if {[get_property $eco_clock_root ref_name] ne "sky130_fd_sc_hd__clkbuf_2"} {
    error "eco_clock.tcl: [get_full_name $eco_clock_root] is a [get_property $eco_clock_root ref_name]"
  }
}
# remove_buffers takes each instance as an argument of its own; given one
# list, it found none of them and removed every buffer of the quad (2,242).
set eco_clock_cells [llength [get_cells *]]
remove_buffers {*}$eco_clock_roots
set eco_clock_removed [expr {$eco_clock_cells - [llength [get_cells *]]}]
if {$eco_clock_removed != 64 || [llength [get_cells {clkbuf_0_*entry_clock*}]] != 0} {
  error "eco_clock.tcl: $eco_clock_removed cells removed, 64 entry-clock roots expected"
}
foreach eco_clock_gate $eco_clock_gates {
  replace_cell $eco_clock_gate sky130_fd_sc_hd__sdlclkp_2
}
puts "eco_clock.tcl: 64 entry-clock root buffers removed, 64 entry gates now sdlclkp_2"
