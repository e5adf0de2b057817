# vpu_top: one antenna diode beside each input pin of the SRAMs and at each
# input port, before global routing.
#
# The SRAM view carries only the gate area that flow/vpu_top/rules.mk adds
# (0.06 um2 a pin), so a net of a few hundred microns into it breaks the
# side-area ratio. The quads protect their own inputs (a diode at each pin,
# declared in the top's copy of their LEF), so they get none here. Nets from
# the input ports run up to 3 mm to their first gate, and the chip's pads
# are not part of this block. The first detailed route
# left 1,353 nets over it (runs/top_route_3.rst) against 1,196 macro inputs;
# the repair after detailed routing then placed 3,904 diodes and its reroute
# restarted from 36,580 violations. A diode placed here is routed with the
# rest, and the repair after global routing only sees what is left.
#
# Placed at the pin, just outside the macro's halo; detailed_placement then
# legalises the new cells only (the others are locked around it).

set block [ord::get_db_block]
set db [ord::get_db]
set diode_master [$db findMaster sky130_fd_sc_hd__diode_2]
if {$diode_master eq "NULL"} {
  error "diodes.tcl: no sky130_fd_sc_hd__diode_2 master"
}
set step [ord::microns_to_dbu 6.0]
set core [$block getCoreArea]

# Lock what is placed, so that legalisation moves only the diodes
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "vpu_quad"} { continue }
  set box [$inst getBBox]
  set mx0 [$box xMin]; set my0 [$box yMin]; set mx1 [$box xMax]; set my1 [$box yMax]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # Step out of the macro across its nearest edge
    set dl [expr {$px - $mx0}]; set dr [expr {$mx1 - $px}]
    set db_ [expr {$py - $my0}]; set dt [expr {$my1 - $py}]
    set m [lindex [lsort -integer [list $dl $dr $db_ $dt]] 0]
    if {$m == $dl} { set px [expr {$mx0 - $step}] } \
    elseif {$m == $dr} { set px [expr {$mx1 + $step}] } \
    elseif {$m == $db_} { set py [expr {$my0 - $step}] } \
    else { set py [expr {$my1 + $step}] }
    set px [expr {max([$core xMin], min($px, [$core xMax] - 2000))}]
    set py [expr {max([$core yMin], min($py, [$core yMax] - 3000))}]
    set name "ANTENNA_macro_[incr count]"
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation $px $py
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
  }
}
puts "diodes.tcl: $count diodes at SRAM inputs"

set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk host_clk}} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set px [expr {max([$core xMin], min(([$pin xMin] + [$pin xMax]) / 2, [$core xMax] - 2000))}]
  set py [expr {max([$core yMin], min(([$pin yMin] + [$pin yMax]) / 2, [$core yMax] - 3000))}]
  set diode [odb::dbInst_create $block $diode_master "ANTENNA_port_[incr ports]"]
  $diode setLocation $px $py
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect $net
}
puts "diodes.tcl: $ports diodes at input ports"
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
