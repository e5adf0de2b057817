# Flat timing of vpu_top with its four quads in func mode, one corner per sta session

set corner $::env(FLAT_CORNER)
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set insertion_limit [expr {[info exists ::env(FLAT_INSERTION_LIMIT)] ? $::env(FLAT_INSERTION_LIMIT) : 6.0}]
set skew_limit [expr {[info exists ::env(FLAT_RING_SKEW_LIMIT)] ? $::env(FLAT_RING_SKEW_LIMIT) : 0.6}]
set quads {u_quad0 u_quad1 u_quad2 u_quad3}
set failures {}

proc report_line {text} {
    puts "flat_timing: $text"
}

proc fail {text} {
    lappend ::failures $text
    report_line "FAIL $text"
}

# Design
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_QUAD_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design vpu_top

# Parasitics
# A load that the SDC sets after the SPEF is timed only once the SPEF is read
# again, so the top's nets are read a second time after the SDC. Nets that cross
# into a quad come last each time, from the boundary SPEF that joins both parts.
set quad_spefs $::env(FLAT_QUAD_SPEFS)
read_spef $::env(FLAT_TOP_SPEF)
foreach quad $quads spef $quad_spefs {
    read_spef -path $quad $spef
}
read_spef $::env(FLAT_BOUNDARY_SPEF)

# Constraints
set ::env(VPU_MODE) func
set ::env(SIGNOFF_ROLE) $corner
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)
read_spef $::env(FLAT_BOUNDARY_SPEF)

# Annotation
# A driver may go without parasitics only where nothing is loaded.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set missing [dict create unannotated {} partially {}]
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
    if {![regexp {^ (\S+)$} $line -> name] || $section eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} continue
    set net [$pin net]
    if {$net ne "NULL" && [llength [sta::net_load_pins $net]] > 0} {
        dict lappend missing $section $name
    }
}
set wording {unannotated "have no parasitics" partially "have parasitics on part of their net only"}
dict for {section names} $missing {
    if {[llength $names] > 0} {
        fail "[llength $names] loaded drivers [dict get $wording $section], for example [join [lrange $names 0 2] {, }]"
    }
}
if {[llength [concat {*}[dict values $missing]]] == 0} {
    report_line "every loaded driver has parasitics"
}

# Register groups
set quad_registers [dict create]
set top_registers {}
foreach register [all_registers -cells] {
    set name [get_full_name $register]
    set owner top
    foreach quad $quads {
        if {[string match $quad/* $name]} { set owner $quad }
    }
    if {$owner eq "top"} {
        lappend top_registers $register
    } else {
        dict lappend quad_registers $owner $register
    }
}
set macros [get_cells -quiet {u_sram_*.u_macro}]
set top_sources [concat $top_registers $macros [all_inputs -no_clocks]]
set top_sinks [concat $top_registers $macros [all_outputs]]
set all_quad_registers [concat {*}[dict values $quad_registers]]
report_line "[llength $all_quad_registers] quad and [llength $top_registers] top registers, [llength $macros] SRAMs"

# Worst slack per context
proc worst_path {from to} {
    set worst ""
    foreach path_end [find_timing_paths -from $from -to $to -path_delay $::side -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

proc report_context {context from to} {
    set path_end [worst_path $from $to]
    if {$path_end eq ""} {
        fail "$context has no constrained path"
        return
    }
    set slack [get_property $path_end slack]
    set text [format "%-24s %s slack %7.3f ns  %s -> %s" $context $::check $slack \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    if {$slack < 0.0} {
        fail $text
    } else {
        report_line $text
    }
}

foreach quad $quads {
    set registers [dict get $quad_registers $quad]
    report_context "inside $quad" $registers $registers
}

# The ring links each quad with the next one and the last with the first.
set neighbours {}
foreach quad $quads next [concat [lrange $quads 1 end] [lindex $quads 0]] {
    lappend neighbours [list $quad $next] [list $next $quad]
}
foreach pair $neighbours {
    lassign $pair from to
    report_context "ring $from to $to" [dict get $quad_registers $from] [dict get $quad_registers $to]
}
report_context "quad to top" $all_quad_registers $top_sinks
report_context "top to quad" $top_sources $all_quad_registers

# Clock insertion
# Arrivals are kept for the skew below, since an arrival query after a large
# path search can start the search again.
proc clock_arrival {pin} {
    return [get_property $pin arrival_${::side}_rise]
}

set source_arrival [clock_arrival [sta::find_pin clk]]
set arrivals [dict create]
set latest 0.0
set latest_pin ""
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set insertion [expr {[clock_arrival $pin] - $source_arrival}]
    dict set arrivals [get_full_name $pin] $insertion
    if {$latest_pin eq "" || $insertion > $latest} {
        set latest $insertion
        set latest_pin [get_full_name $pin]
    }
}
set text [format "clock insertion from clk at most %.3f ns (%s), limit %.1f" $latest $latest_pin $insertion_limit]
if {$latest_pin eq ""} {
    fail "no register on clk"
} elseif {$latest > $insertion_limit} {
    fail $text
} else {
    report_line $text
}

# Quad boundary
# Leaf pins just inside each quad pin: the loads of an input, the driver of an output
proc inside_pins {quad port direction} {
    set found {}
    foreach net [get_nets -quiet $quad/$port] {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin is_hierarchical] || ![string match $quad/* [get_full_name $pin]]} continue
            set pin_direction [get_property $pin direction]
            if {($direction eq "in" && $pin_direction eq "input") || ($direction eq "out" && $pin_direction eq "output")} {
                lappend found $pin
            }
        }
    }
    return $found
}

# The tie cells that drive quad_id must start no timed path, since the quad's
# constraints treat the strap as static.
set strap_port [expr {[info exists ::env(FLAT_STRAP_PORT)] ? $::env(FLAT_STRAP_PORT) : "quad_id*"}]
set strap_loads {}
foreach quad $quads {
    lappend strap_loads {*}[inside_pins $quad $strap_port in]
}
set strap_paths [find_timing_paths -through $strap_loads -path_delay $side -group_path_count 1]
if {[llength $strap_loads] == 0} {
    fail "no quad pin matches $strap_port"
} elseif {[llength $strap_paths] > 0} {
    fail "$strap_port pins carry a timed path from [get_full_name [get_property [lindex $strap_paths 0] startpoint]]"
} else {
    report_line "$strap_port pins carry no timed path ([llength $strap_loads] loads inside the quads)"
}

# Budget use per quad port group, measured from the mean clock arrival at the
# quad's registers as the quad's constraints are. An input's figure is its
# arrival at the pin, an output's the time that the top leaves after the pin.
set quad_period [get_property [get_clocks clk] period]
set quad_uncertainty [expr {$side eq "max" ? 0.37 : 0.05}]
set port_groups {
    in op {op_valid op_data*} in ctl {ctl_*} in rst_n {rst_n} in mem_rdata {mem0_rdata* mem1_rdata*}
    in scan {scan_in* scan_en scan_mode}
    out mem {mem0_wen mem0_waddr* mem0_wdata* mem0_wmask* mem0_ren mem0_raddr* mem1_wen mem1_waddr* mem1_wdata* mem1_wmask* mem1_ren mem1_raddr*}
    out st {st_*} out scan {scan_out*}
}
proc pin_arrival {pin side} {
    if {$side eq "max"} {
        return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    }
    return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}
foreach quad $quads {
    set total 0.0
    set count 0
    dict for {pin insertion} $arrivals {
        if {[string match $quad/* $pin]} {
            set total [expr {$total + $insertion}]
            incr count
        }
    }
    set mean [expr {$total / $count}]
    foreach {direction group patterns} $port_groups {
        set used ""
        set slack_worst ""
        set worst_pin ""
        foreach pattern $patterns {
            foreach port_pin [get_pins -quiet $quad/$pattern] {
                set port [string range [get_full_name $port_pin] [string length $quad/] end]
                foreach pin [inside_pins $quad $port $direction] {
                    set slack [get_property $pin slack_$side]
                    if {$slack eq "" || abs($slack) > 1e20} continue
                    set arrival [expr {[pin_arrival $pin $side] - $source_arrival}]
                    if {$direction eq "in"} {
                        set figure [expr {$arrival - $mean}]
                        set worse [expr {$used eq "" || ($side eq "max" ? $figure > $used : $figure < $used)}]
                    } else {
                        set figure [expr {$quad_period + $mean - $quad_uncertainty - $arrival - $slack}]
                        set worse [expr {$used eq "" || $figure > $used}]
                    }
                    if {$worse} {
                        set used $figure
                        set worst_pin [get_full_name $port_pin]
                    }
                    if {$slack_worst eq "" || $slack < $slack_worst} { set slack_worst $slack }
                }
            }
        }
        if {$used eq ""} {
            report_line [format "budget %-8s %-3s %-9s no timed path" $quad $direction $group]
        } elseif {$direction eq "out" && $side eq "min"} {
            report_line [format "budget %-8s %-3s %-9s %s slack %7.3f ns" $quad $direction $group $check $slack_worst]
        } else {
            report_line [format "budget %-8s %-3s %-9s outside %7.3f ns, %s slack %7.3f ns (%s)" $quad $direction $group $used $check $slack_worst $worst_pin]
        }
    }
}

# Ring skew
# Skew is taken on every register pair that a path between neighbouring quads
# joins. The pairs are collected first, because a later query can free the path
# ends of the last search.
proc clock_pin {pin} {
    foreach candidate [get_pins -of_objects [$pin instance]] {
        if {[get_property $candidate is_register_clock]} { return $candidate }
    }
    return ""
}

set pairs {}
foreach pair $neighbours {
    lassign $pair from to
    set path_ends [find_timing_paths -from [dict get $quad_registers $from] -to [dict get $quad_registers $to] \
        -path_delay $side -group_path_count 100000 -endpoint_path_count 16 -unique_paths_to_endpoint]
    foreach path_end $path_ends {
        lappend pairs [list [get_property $path_end startpoint] [get_property $path_end endpoint_clock_pin]]
    }
}

set skew_worst 0.0
set skew_pair ""
foreach pair $pairs {
    lassign $pair start capture
    set launch [clock_pin $start]
    if {$launch eq "" || $capture eq "NULL"} continue
    set launch [get_full_name $launch]
    set capture [get_full_name $capture]
    if {![dict exists $arrivals $launch] || ![dict exists $arrivals $capture]} continue
    set skew [expr {abs([dict get $arrivals $capture] - [dict get $arrivals $launch])}]
    if {$skew_pair eq "" || $skew > $skew_worst} {
        set skew_worst $skew
        set skew_pair "$launch -> $capture"
    }
}
set text [format "ring register skew at most %.3f ns (%s), limit %.1f" $skew_worst $skew_pair $skew_limit]
if {$skew_pair eq ""} {
    fail "no register pair between neighbouring quads"
} elseif {$skew_worst > $skew_limit} {
    fail $text
} else {
    report_line $text
}

# Verdict
if {[llength $failures] > 0} {
    report_line "FAIL $corner, [llength $failures] of the checks above"
    exit 1
}
report_line "PASS $corner"
exit 0
