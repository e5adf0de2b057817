# Flow checks on a placed database, read from CHECK_ODB or from CHECK_LEFS and CHECK_DEF

set failures {}
proc verdict {name problems} {
    global failures
    if {[llength $problems] == 0} {
        puts "flow check $name: PASS"
        return
    }
    lappend failures $name
    puts "flow check $name: FAIL ([llength $problems])"
    foreach problem [lrange $problems 0 19] {
        puts "  $problem"
    }
}

# Design
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(CHECK_ODB)]} {
    read_db $::env(CHECK_ODB)
} else {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
}
set block [ord::get_db_block]

# Constraints that match nothing
# Every object query in the SDC must find something for each of its patterns.
# OpenSTA only warns on an empty match, so the queries are wrapped while the
# SDC is read.
set empty_matches {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::flow_check_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set patterns {}
        set skip_next 0
        set plain 1
        foreach arg $args {
            if {$skip_next} {
                set skip_next 0
            } elseif {$arg in {-of_objects -filter -hsc}} {
                set skip_next 1
                set plain 0
            } elseif {[string match -* $arg]} {
                if {$arg eq "-quiet"} { set plain 0 }
            } else {
                lappend patterns {*}$arg
            }
        }
        if {$plain} {
            foreach pattern $patterns {
                if {[llength [::flow_check_COMMAND -quiet $pattern]] == 0} {
                    lappend ::empty_matches "COMMAND $pattern"
                }
            }
        }
        return [::flow_check_COMMAND {*}$args]
    }]
}
foreach sdc $::env(CHECK_SDC) {
    if {[catch {read_sdc $sdc} message]} {
        lappend empty_matches "read_sdc $sdc: $message"
    }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::flow_check_$command ::$command
}
verdict sdc_matches $empty_matches

# Unconstrained endpoints and other setup faults
set report [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] check_setup.[pid].txt]
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks > $report
set stream [open $report]
set setup_lines [lsearch -all -inline -not [split [read $stream] "\n"] {}]
close $stream
file delete $report
verdict constrained $setup_lines

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set macro_problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend macro_problems "$name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_problems "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend macro_problems "$name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend macro_problems "[$first getName] overlaps [$second getName]"
        }
    }
}
verdict macros $macro_problems

# Supply pins and grid
set supply_problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend supply_problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ne $type} {
            lappend supply_problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
        }
    }
}
# Before detailed placement the cells are off their rows, so only the grid itself is traced (CHECK_GRID_OPTIONS=-floorplanning).
set grid_options [expr {[info exists ::env(CHECK_GRID_OPTIONS)] ? $::env(CHECK_GRID_OPTIONS) : ""}]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName] {*}$grid_options} message]} {
        lappend supply_problems "grid of [$net getName]: $message"
    }
}
verdict supplies $supply_problems

if {[llength $failures]} {
    puts "flow checks failed: [join $failures {, }]"
    exit 1
}
puts "flow checks passed"
