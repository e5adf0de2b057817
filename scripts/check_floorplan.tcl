# Floorplan and scan targets of one level, held against its rules file (FLOORPLAN_RULES)

set failures {}
proc verdict {name problems {note ""}} {
    global failures
    if {[llength $problems] == 0} {
        puts "floorplan check $name: PASS$note"
        return
    }
    lappend failures $name
    puts "floorplan check $name: FAIL$note"
    foreach problem [lrange $problems 0 19] {
        puts "  $problem"
    }
    if {[llength $problems] > 20} {
        puts "  ... and [expr {[llength $problems] - 20}] more"
    }
}

# Rules
# A rules file may leave any of these out, and the check then has nothing to hold.
set utilization_pct {}
set aspect_ratio {}
set core_utilization_setting {}
set pin_sides {}
set corner_pins {}
set max_signal_layer {}
set supply_pin_layer {}
set keepouts {}
set macro_orientations {}
set scan_flop_pattern {}
set plain_flop_pattern {}
set scan_chains {}
source $::env(FLOORPLAN_RULES)

# Design
if {[info exists ::env(FLOORPLAN_DB)]} {
    read_db $::env(FLOORPLAN_DB)
} else {
    foreach lef $::env(FLOORPLAN_LEFS) {
        read_lef $lef
    }
    read_def $::env(FLOORPLAN_DEF)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [ord::dbu_to_microns $value] }

# Flow settings
set settings {}
if {[info exists ::env(FLOORPLAN_CONFIG)]} {
    set stream [open $::env(FLOORPLAN_CONFIG)]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $stream
}
set problems {}
if {[llength $core_utilization_setting]} {
    lassign $core_utilization_setting low high
    if {![dict exists $settings CORE_UTILIZATION]} {
        lappend problems "CORE_UTILIZATION is not set"
    } elseif {[dict get $settings CORE_UTILIZATION] < $low || [dict get $settings CORE_UTILIZATION] > $high} {
        lappend problems "CORE_UTILIZATION [dict get $settings CORE_UTILIZATION] is outside $low to $high"
    }
}
if {[llength $max_signal_layer] && [dict exists $settings MAX_ROUTING_LAYER] &&
    [dict get $settings MAX_ROUTING_LAYER] ne $max_signal_layer} {
    lappend problems "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $max_signal_layer"
}
verdict settings $problems

# Outline
set width [um [$die dx]]
set height [um [$die dy]]
set problems {}
if {[llength $aspect_ratio]} {
    lassign $aspect_ratio low high
    set ratio [expr {$height / $width}]
    if {$ratio < $low || $ratio > $high} {
        lappend problems [format "height over width is %.2f, outside %s to %s" $ratio $low $high]
    }
}
verdict outline $problems [format " (%.1f x %.1f um)" $width $height]

# Utilization
# Standard cells, taps and macros over the core, as sign-off counts it.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER} || [string match *fill* [$master getName]] ||
        [string match *decap* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set problems {}
if {[llength $utilization_pct]} {
    lassign $utilization_pct low high
    if {$utilization < $low || $utilization > $high} {
        lappend problems [format "%.1f%% is outside %s to %s%%" $utilization $low $high]
    }
}
verdict utilization $problems [format " (%.1f%%)" $utilization]

# Pin sides
proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    set edges {}
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    return $edges
}
set problems {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted {}
    dict for {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set wanted $side }
        }
    }
    if {$wanted eq ""} continue
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend problems "$name is not placed"
        continue
    }
    set edges [edge_of $bterm]
    if {$wanted ni $edges} {
        lappend problems "$name is on [expr {[llength $edges] ? [join $edges /] : {no edge}}], not $wanted"
    }
}
foreach {pattern corner distance} $corner_pins {
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        set x [expr {[string match *east $corner] ? [$die xMax] : [$die xMin]}]
        set y [expr {[string match north* $corner] ? [$die yMax] : [$die yMin]}]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set away [expr {[um [expr {abs($centre_x - $x) + abs($centre_y - $y)}]]}]
        if {$away > $distance} {
            lappend problems [format "%s is %.1f um from the %s corner, more than %s" [$bterm getName] $away $corner $distance]
        }
    }
}
verdict pin_sides $problems

# Routing layers
set problems {}
if {[llength $max_signal_layer]} {
    set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$supply && [llength $supply_pin_layer] && [$layer getName] ne $supply_pin_layer} {
                    lappend problems "supply pin [$bterm getName] is on [$layer getName], not $supply_pin_layer"
                } elseif {!$supply && [$layer getRoutingLevel] > $top_level} {
                    lappend problems "pin [$bterm getName] is on [$layer getName], above $max_signal_layer"
                }
            }
        }
    }
    # Routed wires are not read yet, so a routed database fails here rather than pass unchecked.
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            lappend problems "[$net getName] is routed, and routed layers are not checked yet"
            break
        }
    }
}
verdict layers $problems

# Keep-outs
set problems {}
foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0} {
            lappend problems "[$inst getName] stands in the keep-out $keepout"
        }
    }
}
verdict keepouts $problems " ([llength $keepouts] defined)"

# Macro orientation
set problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set orient [$inst getOrient]
    foreach {pattern allowed} $macro_orientations {
        if {[string match $pattern [$inst getName]] && $orient ni $allowed} {
            lappend problems "[$inst getName] is $orient, not [join $allowed { or }]"
        }
    }
}
verdict macros $problems

# Scan
set problems {}
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set scan 0
    foreach pattern $scan_flop_pattern {
        if {[string match $pattern $master]} { set scan 1 }
    }
    set plain 0
    foreach pattern $plain_flop_pattern {
        if {[string match $pattern $master]} { set plain 1 }
    }
    if {$scan} {
        lappend scan_flops $inst
    } elseif {$plain} {
        incr plain_flops
        if {$plain_flops <= 5} {
            lappend problems "[$inst getName] ($master) is not a scan flop"
        }
    }
}
if {$plain_flops > 5} {
    lappend problems "... $plain_flops flops in all are not scan flops"
}
if {[llength $scan_flop_pattern] && [llength $scan_flops] == 0} {
    lappend problems "no scan flops"
}
# A chain starts where an input port reaches a scan data input, directly or
# through the port buffer and repair buffers.
set chains 0
set stitched 0
foreach flop $scan_flops {
    set input [$flop findITerm SCD]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    incr stitched
    set net [$input getNet]
    for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
        set from_port 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set from_port 1 }
        }
        if {$from_port} {
            incr chains
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![string match *buf* [[$cell getMaster] getName]]} break
        set inputs {}
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
}
set chain_note " ([llength $scan_flops] scan flops, $stitched stitched, $chains chains)"
if {[llength $scan_chains] && $stitched > 0 && $chains != $scan_chains} {
    lappend problems "$chains chains, not $scan_chains"
}
verdict scan $problems $chain_note

if {[llength $failures]} {
    puts "floorplan checks failed: [join $failures {, }]"
    exit 1
}
puts "floorplan checks passed"
