# vpu_top ECO edit (flow/common/eco.tcl, ECO_EDIT_TCL) of the antenna
# closure round: a buffer beside each macro pin that the GDS antenna check
# names (ECO_MACRO_PINS, from scripts/antenna_names.py).
#
# check_antennas sees a macro only as its LEF: not the metal inside it that
# joins its pin to its gates, drivers and diodes, nor on which layer that
# metal joins them. A top wire onto a macro pin forms one conductor with that
# metal, and the GDS check (scripts/antenna_gds.py) judges the two together.
# The buffer cuts the top's part down to a short stub at the pin:
#
# - an input pin gets a buf_4 beside it that drives the pin alone. The stub
#   and the macro's own metal then hang on the buffer's output diffusion,
#   which the stub joins to them on the pin's own layer; the rest of the top
#   net ends on the buffer's input, which check_antennas sees.
# - an output pin gets a buf_8 beside it that drives all the pin's loads, and
#   a diode_2 beside the buffer on the stub. The macro's own metal and the
#   stub then end on the buffer's input gate (0.74 um2), with the diode's
#   diffusion joined low; a quad output may join its own driver to the pin
#   only through met4 (its pins table in build/vpu_top/views). The rest of
#   the top net is the buffer's, which check_antennas sees.
#
# A failing gate on a net with no macro pin is one that no driver protects
# on the failing layer: the GDS check counts a driver only where metal up to
# that layer joins it, and check_antennas counts it on every layer. It gets
# a diode_2 on its net beside its cell, which the router joins to the gate's
# pin over a short distance, mostly on the lowest layers.
#
# Each line of ECO_MACRO_PINS is: net, instance/pin, and 'input' or 'output'
# for a macro pin, 'gate' for a cell's failing input. A net may list several
# macro pins: the inputs are taken first, so that a macro output's buffer
# also drives the inputs' new buffers.

set eco_pin_lines {}
set file [open $::env(ECO_MACRO_PINS)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 3} {
    error "eco macro pins: unreadable line '$line' in $::env(ECO_MACRO_PINS)"
  }
  lappend eco_pin_lines $fields
}
close $file
puts "eco macro pins: [llength $eco_pin_lines] macro pins in $::env(ECO_MACRO_PINS)"

# The guides of a routed net, as {layer via_layer xMin yMin xMax yMax}
proc eco_pin_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    if {$via_layer eq "NULL"} { set via_layer [$guide getLayer] }
    lappend guides [list [[$guide getLayer] getName] [$via_layer getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $guides
}

# A point 4 um outside the macro's edge nearest to the pin, in microns
proc eco_pin_beside {iterm} {
  set pin [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gap [ord::microns_to_dbu 4.0]
  set sides [list \
    [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $gap}] $y] \
    [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $gap}] $y] \
    [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $gap}]] \
    [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $gap}]]]
  set side [lindex [lsort -integer -index 0 $sides] 0]
  return [list [ord::dbu_to_microns [lindex $side 1]] [ord::dbu_to_microns [lindex $side 2]]]
}

if {![info exists eco_route_guides]} {
  set eco_route_guides [dict create]
}
set eco_pin_buffers 0
set eco_pin_diodes 0
set eco_diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
foreach pass {input output gate} {
  foreach entry $eco_pin_lines {
    lassign $entry net_name pin_name direction
    if {$direction ne $pass} continue
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco macro pins: no instance for $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco macro pins: $pin_name is not connected"
    }
    set net [$iterm getNet]
    if {[$net getName] ne $net_name && [$net getName] ne [string map {\\ ""} $net_name]} {
      error "eco macro pins: $pin_name is on [$net getName], not on $net_name"
    }
    if {$pass eq "gate"} {
      set diode [odb::dbInst_create $block $eco_diode_master antgatediode_[incr eco_pin_diodes]]
      $diode setLocation {*}[$inst getLocation]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      puts "eco macro pins: $pin_name on $net_name: diode_2 beside its cell"
      continue
    }
    set place [eco_pin_beside $iterm]
    set guides [eco_pin_guides $net]
    if {$pass eq "input"} {
      set macro_pin ""
      foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[sta::sta_to_db_pin $pin] eq $iterm} { set macro_pin $pin }
      }
      if {$macro_pin eq ""} {
        error "eco macro pins: $pin_name not found among the pins of [$net getName]"
      }
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
        -load_pins [list $macro_pin] -location $place \
        -buffer_name antpinbuf -net_name net_antpin
      puts [format "eco macro pins: %s on %s: buf_4 at (%.1f, %.1f) drives it alone" $pin_name $net_name {*}$place]
    } else {
      set loads {}
      foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] eq "input"} { lappend loads $pin }
      }
      if {[llength $loads] == 0} {
        error "eco macro pins: output $pin_name drives no load on $net_name"
      }
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [$net getName] \
        -load_pins $loads -location $place -buffer_name antpinbuf -net_name net_antpin
      # the loads' new net takes the routed net's guides, as a split repeater's does
      set new_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
      dict set eco_route_guides [$new_net getName] $guides
      set diode [odb::dbInst_create $block $eco_diode_master antpindiode_[incr eco_pin_diodes]]
      $diode setLocation [ord::microns_to_dbu [lindex $place 0]] [ord::microns_to_dbu [lindex $place 1]]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      puts [format "eco macro pins: %s on %s: buf_8 at (%.1f, %.1f) drives its %d loads" $pin_name $net_name \
        {*}$place [llength $loads]]
    }
    incr eco_pin_buffers
  }
}
global_connect
puts "eco macro pins: $eco_pin_buffers buffers and $eco_pin_diodes diodes added"
