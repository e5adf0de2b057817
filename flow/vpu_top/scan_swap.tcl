# vpu_top scan flops, swapped before the grid and placement

scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Census
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__s*df* $master]} {
    incr scan_flops
  } elseif {[string match sky130_fd_sc_hd__*df* $master]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops] > 0} {
  error "scan_swap: [llength $plain_flops] flops have no scan twin, first [lindex $plain_flops 0]"
}

# Clock gates
# Every gate must pass the clock in shift, so its test enable is on scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
    error "scan_swap: clock gate [$inst getName] has its test enable off scan_en"
  }
  incr gates
}
puts "vpu_top: $scan_flops scan flops, $gates clock gates with SCE on scan_en"
report_design_area
