# vpu_quad pin sides, in the quad's own N orientation

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# Clock at the north-east corner
# The top's trunk ends at the centre of the quad group, where all four quads put this corner.
place_pin -pin_name clk -layer met2 -location [list [expr {$die_right - 10.0}] $die_top] \
    -pin_size {0.28 2.0} -force_to_die_boundary

# Memory ports facing their SRAMs
# The top centres each SRAM column on the plain channel between the quad rows
# (20.24 um asked, 21.95 um once the upper row is on whole placement rows), at
# an SRAM pitch of 538.2 um, so the gap between a quad's two SRAMs lies one
# pitch below that. mem1 goes below it, facing SRAM q.1, and mem0 above it,
# facing SRAM q.0. The rows are mirrored about the same line, so this holds in
# all four orientations. Write and read bits alternate, so that the quads whose
# SRAM write edge lies at the far end share the channel load with the others.
set sram_pitch 538.2
set row_gap 21.95
set split [expr {$die_top + $row_gap / 2.0 - $sram_pitch}]
set track 0.68
# Six tracks a pin at the 42% quad's height, four where six would run past the south edge
set pin_tracks 6
if {$split - 48.0 - 87 * 6 * $track < 2.0} {
  set pin_tracks 4
}
set pin_pitch [expr {$pin_tracks * $track}]
set keep_clear 48.0

proc memory_pins {port} {
  set names {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names ${port}_rdata\[$bit\] ${port}_wdata\[$bit\]
  }
  for {set bit 0} {$bit < 9} {incr bit} {
    lappend names ${port}_raddr\[$bit\] ${port}_waddr\[$bit\]
  }
  lappend names ${port}_ren ${port}_wen
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend names ${port}_wmask\[$bit\]
  }
  return $names
}

# Bit 0 lies farthest from the gap, as on the SRAM edge seen from the channel,
# so the data buses turn the corners without crossing.
set mem1_pins [memory_pins mem1]
set mem0_pins [lreverse [memory_pins mem0]]
set mem1_start [expr {$split - $keep_clear - ([llength $mem1_pins] - 1) * $pin_pitch}]
set mem0_start [expr {$split + $keep_clear}]
foreach {names start} [list $mem1_pins $mem1_start $mem0_pins $mem0_start] {
  set y [expr {0.34 + round(($start - 0.34) / $track) * $track}]
  foreach name $names {
    place_pin -pin_name $name -layer met3 -location [list 0 $y] -pin_size {2.0 0.30} -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
  }
}

# Ring A north, ring B east
set_io_pin_constraint -region top:* -pin_names [get_ports ring_a_*]
set_io_pin_constraint -region right:* -pin_names [get_ports ring_b_*]

# Broadcast, control, status, scan and reset west
set west [get_ports {op_* ctl_* st_* quad_id* scan_* rst_n}]
set_io_pin_constraint -region left:* -pin_names $west

# Other buses in bit order
# Each bus is kept together so that the top can run it across the channel as one group.
set buses {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> base bit] && ![string match mem* $base]} {
    dict lappend buses $base [list $bit [$bterm getName]]
  }
}
dict for {base bits} $buses {
  set names {}
  foreach entry [lsort -integer -index 0 $bits] {
    lappend names [lindex $entry 1]
  }
  set_io_pin_constraint -group -order -pin_names $names
}
