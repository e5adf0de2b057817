# vpu_top pin placement

set die_urx [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# Places the ports in a row along one edge, first at start, then every pitch.
proc place_row {names edge start pitch} {
  set die_urx [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  set position $start
  foreach name $names {
    switch $edge {
      south { place_pin -pin_name $name -layer met2 -location [list $position 0] -pin_size {0.28 2.0} -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer met3 -location [list 0 $position] -pin_size {2.0 0.30} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer met3 -location [list $die_urx $position] -pin_size {2.0 0.30} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Line buses
# Both sit in the south strip, below the lowest SRAM (about 150 um).
set line_in [port_names {lin_valid lin_last lin_data* lin_ready}]
set line_out [port_names {lout_valid lout_last lout_data* lout_ready}]
place_row $line_in west 30.94 1.36
place_row $line_out east 30.94 1.36

# South edge
# met2 tracks lie at 0.23 + 0.46 k. The clock enters at the middle, the
# operation link to its west and the register port to its east.
set track 0.46
set pitch [expr {5 * $track}]
set center [expr {0.23 + round(($die_urx / 2.0 - 0.23) / $track) * $track}]
place_pin -pin_name clk -layer met2 -location [list $center 0] -pin_size {0.28 2.0} -force_to_die_boundary

set operation [port_names {op_valid op_data* op_ready}]
set reset_west [expr {$center - 10 * $pitch}]
place_pin -pin_name rst_n -layer met2 -location [list $reset_west 0] -pin_size {0.28 2.0} -force_to_die_boundary
set operation_start [expr {$reset_west - 10 * $pitch - [llength $operation] * $pitch}]
place_row $operation south $operation_start $pitch
set scan [port_names {scan_en scan_mode scan_in* scan_out*}]
place_row $scan south [expr {$operation_start - 20 * $pitch - [llength $scan] * $pitch}] $pitch

set host_east [place_row {host_clk host_rst_n} south [expr {$center + 10 * $pitch}] [expr {2 * $pitch}]]
set register_port [port_names {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}]
set register_end [place_row $register_port south [expr {$host_east + 8 * $pitch}] $pitch]
set status [port_names {stat_mimd stat_busy stat_halted* stat_trap}]
place_row $status south [expr {$register_end + 20 * $pitch}] $pitch
