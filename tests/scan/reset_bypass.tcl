# Bad input for the top scan check: the core reset without its test bypass
# Every load of core_rst_n moves to the synchronizer's last stage, as if the
# wrapper passed stage2 through in test mode too.

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set reset [$block findNet core_rst_n]
if {$reset eq "NULL"} {
  error "reset_bypass: no net core_rst_n"
}
set stage2 ""
foreach inst [$block getInsts] {
  if {[string match {u_core_reset.stage2$*} [$inst getName]]} { set stage2 $inst }
}
if {$stage2 eq ""} {
  error "reset_bypass: no u_core_reset.stage2 flop"
}
set last_stage [[$stage2 findITerm Q] getNet]

set moved 0
foreach iterm [$reset getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $last_stage
    incr moved
  }
}
if {$moved == 0} {
  error "reset_bypass: core_rst_n has no loads"
}
puts "reset_bypass: $moved loads of core_rst_n moved to [$stage2 getName]/Q"
write_verilog $::env(SCAN_NETLIST)
