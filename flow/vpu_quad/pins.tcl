# vpu_quad pin sides, in the quad's own N orientation

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# Clock at the north-east corner
# The top's trunk ends at the centre of the quad group, where all four quads put this corner.
place_pin -pin_name clk -layer met2 -location [list [expr {$die_right - 10.0}] $die_top] \
    -pin_size {0.28 2.0} -force_to_die_boundary

# Ring A north, ring B east
set_io_pin_constraint -region top:* -pin_names [get_ports ring_a_*]
set_io_pin_constraint -region right:* -pin_names [get_ports ring_b_*]

# Memories, broadcast, control, status, scan and reset west
set west [get_ports {op_* mem0_* mem1_* ctl_* st_* quad_id* scan_* rst_n}]
set_io_pin_constraint -region left:* -pin_names $west

# Buses in bit order
# Each bus is kept together so that the top can run it across the channel as one group.
set buses {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> base bit]} {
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
