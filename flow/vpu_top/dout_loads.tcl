# vpu_top: the load on each SRAM data output at the typical corner, for the
# read registers that stand at the dout pins (the SRAM view gives each dout
# pin a 27.56 fF load limit, and its arcs are typical only). A report, not a
# check: sign-off's electrical check judges the limits. Run by
# make vpu_top-dout-loads with DOUT_ODB (routed database), DOUT_SPEF (its
# extraction) and DOUT_LIBS (typical Liberty views).
foreach lib $::env(DOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(DOUT_ODB)
read_spef $::env(DOUT_SPEF)
set scene [sta::cmd_scene]
# The dout limits as the SRAM view gives them on its output buses (OpenSTA
# offers no property for a Liberty pin's limit)
set limits [dict create]
foreach lib $::env(DOUT_LIBS) {
  set text [read [set file [open $lib]]]
  close $file
  foreach port {dout0 dout1} {
    if {[regexp "bus\\($port\\)\\s*\\{\[^\\}\]*?max_capacitance\\s*:\\s*(\[0-9.eE+-\]+)" $text -> value]} {
      dict set limits $port [expr {$value * 1e3}]
    }
  }
}
foreach port {dout0 dout1} {
  if {![dict exists $limits $port]} {
    error "no max_capacitance on bus $port in DOUT_LIBS"
  }
}
puts [format "%-12s %-6s %9s %9s %9s  %s" SRAM port "worst fF" "limit fF" "mean fF" "worst pin"]
set overall 0.0
foreach inst [lsort [lmap i [[ord::get_db_block] getInsts] {
    expr {[[$i getMaster] isBlock] && [string match "u_sram_*" [$i getName]] ? [$i getName] : [continue]}}]] {
  foreach port {dout0 dout1} {
    set worst 0.0
    set worst_pin ""
    set sum 0.0
    set count 0
    set limit [dict get $limits $port]
    foreach pin [get_pins -of_objects [get_cells $inst]] {
      if {![string match "$inst/$port\\\[*" [get_full_name $pin]]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set cap [expr {[sta::Net_capacitance $net $scene max] * 1e15}]
      set sum [expr {$sum + $cap}]
      incr count
      if {$cap > $worst} {
        set worst $cap
        set worst_pin [get_full_name $pin]
      }
    }
    if {$count == 0 || $worst == 0.0} {
      puts [format "%-12s %-6s  no load on any pin" [string map {.u_macro ""} $inst] $port]
      continue
    }
    puts [format "%-12s %-6s %9.2f %9.2f %9.2f  %s" [string map {.u_macro ""} $inst] $port $worst $limit \
      [expr {$sum / $count}] $worst_pin]
    set overall [expr {max($overall, $worst)}]
  }
}
puts [format "worst dout load %.2f fF" $overall]
