# vpu_quad after the placement repair

source $::env(COMMON_FLOW)/connect.tcl

# Port diodes
# Every input but the clock gets a diode at its pin, so that the top's long nets
# into the quad are protected inside it. The top's run-time copy of the quad
# LEF gives each input the diode's diffusion area to match (flow/vpu_top/rules.mk).
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 3.0]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} continue
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset - 920)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset - 2720)}]
  set diode [odb::dbInst_create $block $diode_master port_diode_[incr count]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect $net
}
global_connect
puts "vpu_quad: $count port diodes"
