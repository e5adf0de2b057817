# Channel widths of the vpu_top floorplan, from a database with its macros placed (CHANNELS_DB)

set plain_channel_max 25.0
set sram_gap_min 60.0
set sram_strip_min 60.0
set quad_master vpu_quad

# Each miss is printed as a pending row, its key first.
set misses {}
proc miss {key text} {
    global misses
    if {$key ni $misses} { lappend misses $key }
    puts "$key  $text"
}
proc um {value} { return [ord::dbu_to_microns $value] }
proc widths {values} {
    set words {}
    foreach value $values { lappend words [format %.2f $value] }
    return [join $words {, }]
}

# Design
puts "channels: database $::env(CHANNELS_DB)"
if {[catch {read_db $::env(CHANNELS_DB)} error]} {
    miss channels "the database cannot be read ($error)"
    puts "channels: FAIL channels"
    exit 1
}
set block [ord::get_db_block]
set core [$block getCoreArea]

# Macros
# Every block master other than the quad counts as an SRAM.
set quads {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![$inst isPlaced]} {
        miss channels "[$inst getName] ([$master getName]) is not placed"
        continue
    }
    if {[$master getName] eq $quad_master} {
        lappend quads $inst
    } else {
        lappend srams $inst
    }
}
if {[llength $quads] != 4} {
    miss channels "[llength $quads] placed instances of $quad_master, not 4"
    puts "channels: FAIL [join $misses {, }]"
    exit 1
}

# Quad group
proc centre_x {inst} { set box [$inst getBBox]; return [expr {([$box xMin] + [$box xMax]) / 2}] }
proc centre_y {inst} { set box [$inst getBBox]; return [expr {([$box yMin] + [$box yMax]) / 2}] }
proc by_x {a b} { return [expr {[centre_x $a] - [centre_x $b]}] }
proc by_y {a b} { return [expr {[centre_y $a] - [centre_y $b]}] }
set sorted [lsort -command by_x $quads]
lassign [lsort -command by_y [lrange $sorted 0 1]] south_west north_west
lassign [lsort -command by_y [lrange $sorted 2 3]] south_east north_east
foreach {place inst} [list south-west $south_west south-east $south_east north-west $north_west north-east $north_east] {
    set box [$inst getBBox]
    puts [format "channels: %s quad %s (%s) at %.2f %.2f" $place [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
set sw [$south_west getBBox]
set se [$south_east getBBox]
set nw [$north_west getBBox]
set ne [$north_east getBBox]

# Quads of one row must share heights, and quads of one column share widths,
# or the gaps below measure no channel.
if {[$sw yMax] <= [$se yMin] || [$se yMax] <= [$sw yMin] || [$nw yMax] <= [$ne yMin] || [$ne yMax] <= [$nw yMin] ||
    [$sw xMax] <= [$nw xMin] || [$nw xMax] <= [$sw xMin] || [$se xMax] <= [$ne xMin] || [$ne xMax] <= [$se xMin]} {
    miss channels "the four quads do not form a 2x2 group"
}

# Central cross
set column_gaps [list [um [expr {[$se xMin] - [$sw xMax]}]] [um [expr {[$ne xMin] - [$nw xMax]}]]]
set row_gaps [list [um [expr {[$nw yMin] - [$sw yMax]}]] [um [expr {[$ne yMin] - [$se yMax]}]]]
puts "channels: column gap [widths $column_gaps] um in the south and north rows (at most $plain_channel_max)"
puts "channels: row gap [widths $row_gaps] um in the west and east columns (at most $plain_channel_max)"
foreach gap $column_gaps where {south north} {
    if {$gap > $plain_channel_max} {
        miss central_channels [format "column gap %.2f um in the %s row, wider than the %s um of a plain channel" $gap $where $plain_channel_max]
    } elseif {$gap < 0} {
        miss central_channels [format "the quads of the %s row overlap by %.2f um" $where [expr {-$gap}]]
    }
}
foreach gap $row_gaps where {west east} {
    if {$gap > $plain_channel_max} {
        miss central_channels [format "row gap %.2f um in the %s column, wider than the %s um of a plain channel" $gap $where $plain_channel_max]
    } elseif {$gap < 0} {
        miss central_channels [format "the quads of the %s column overlap by %.2f um" $where [expr {-$gap}]]
    }
}

# Cells that stand in the cross, counted by their centres
set group_x0 [expr {min([$sw xMin], [$nw xMin])}]
set group_x1 [expr {max([$se xMax], [$ne xMax])}]
set group_y0 [expr {min([$sw yMin], [$se yMin])}]
set group_y1 [expr {max([$nw yMax], [$ne yMax])}]
set cross_x0 [expr {min([$sw xMax], [$nw xMax])}]
set cross_x1 [expr {max([$se xMin], [$ne xMin])}]
set cross_y0 [expr {min([$sw yMax], [$se yMax])}]
set cross_y1 [expr {max([$nw yMin], [$ne yMin])}]
set cross_cells 0
set cross_taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set x [centre_x $inst]
    set y [centre_y $inst]
    if {($x > $cross_x0 && $x < $cross_x1 && $y > $group_y0 && $y < $group_y1) ||
        ($y > $cross_y0 && $y < $cross_y1 && $x > $group_x0 && $x < $group_x1)} {
        if {[$master getType] eq "CORE_WELLTAP" || [string match *tap* [$master getName]]} {
            incr cross_taps
        } else {
            incr cross_cells
        }
    }
}
puts "channels: $cross_cells cells and $cross_taps taps stand in the central cross"

# SRAM columns
set group_centre [expr {($group_x0 + $group_x1) / 2}]
set west_column {}
set east_column {}
foreach sram $srams {
    if {[centre_x $sram] < $group_centre} {
        lappend west_column $sram
    } else {
        lappend east_column $sram
    }
}
foreach side {west east} {
    set column [lsort -command by_y [set ${side}_column]]
    if {[llength $column] == 0} {
        miss sram_gaps "no SRAM column on the $side side"
        continue
    }

    # Logic channel, for information
    if {$side eq "west"} {
        set edge 0
        foreach sram $column { set edge [expr {max($edge, [[$sram getBBox] xMax])}] }
        set logic [um [expr {$group_x0 - $edge}]]
    } else {
        set edge [$core xMax]
        foreach sram $column { set edge [expr {min($edge, [[$sram getBBox] xMin])}] }
        set logic [um [expr {$edge - $group_x1}]]
    }
    puts [format "channels: logic channel %.2f um on the %s side" $logic $side]

    # Gaps between SRAMs
    set gaps {}
    for {set index 1} {$index < [llength $column]} {incr index} {
        set below [[lindex $column [expr {$index - 1}]] getBBox]
        set above [[lindex $column $index] getBBox]
        set gap [um [expr {[$above yMin] - [$below yMax]}]]
        lappend gaps $gap
        if {$gap < $sram_gap_min} {
            miss sram_gaps [format "%.2f um between %s and %s in the %s column, less than %s um" \
                $gap [[lindex $column [expr {$index - 1}]] getName] [[lindex $column $index] getName] $side $sram_gap_min]
        }
    }
    puts "channels: SRAM gaps [widths $gaps] um in the $side column (at least $sram_gap_min)"

    # Row strip above the column
    set top [lindex $column end]
    set strip [um [expr {[$core yMax] - [[$top getBBox] yMax]}]]
    puts [format "channels: row strip %.2f um above %s in the %s column (at least %s)" $strip [$top getName] $side $sram_strip_min]
    if {$strip < $sram_strip_min} {
        miss sram_row_strip [format "%.2f um of rows above %s in the %s column, less than %s um" $strip [$top getName] $side $sram_strip_min]
    }
}

if {[llength $misses]} {
    puts "channels: FAIL [join $misses {, }]"
    exit 1
}
puts "channels: PASS"
