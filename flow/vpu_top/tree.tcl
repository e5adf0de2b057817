# vpu_top before the clock tree

source $::env(TOP_FLOW)/padding.tcl

# Macro tree
# The tree builder puts the SRAM clock pins and the read-register clock gates
# on its macro tree with the quads. It times that tree to the quads' insertion
# delay, which clocked the SRAMs 1.5 ns ahead of their registers and stretched
# the trunk to the quads across both columns. They come off the clock here, so
# that the macro tree holds only the four quad pins at the group centre, and go
# onto the register tree once it is built (cts.tcl).
set block [ord::get_db_block]
set ::clock_pins_off {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(SRAM_NAME)} {
    set names {clk0 clk1}
  } elseif {[string match "u_sram_*.u_read_gate.*" [$inst getName]]} {
    set names {CLK}
  } else {
    continue
  }
  foreach name $names {
    set pin [$inst findITerm $name]
    lappend ::clock_pins_off $pin
    $pin disconnect
  }
}
puts "Taken off the clock before the tree: [llength $::clock_pins_off] SRAM and clock gate pins"
