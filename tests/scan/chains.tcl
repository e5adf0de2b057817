# Quad netlist and scan chain order from a placed or later database

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

# Chains, walked back from each scan_out to its scan_in
# Buffers that repair or port buffering put on a chain are passed through and not counted.
set order [open $::env(SCAN_CHAINS) w]
set chained 0
set chain 0
while {[set scan_out [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
    set scan_in_name "scan_in\[$chain\]"
    set net [$scan_out getNet]
    set flops {}
    while 1 {
        if {$net eq "NULL"} {
            error "chain $chain: an open net after [llength $flops] flops"
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "chain $chain: net [$net getName] has no driver"
        }
        if {[string match *dbBTerm $driver]} {
            if {[$driver getName] ne $scan_in_name} {
                error "chain $chain: reaches port [$driver getName], not $scan_in_name"
            }
            break
        }

        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__s*df* $master]} {
            lappend flops [$inst getName]
            set net [[$inst findITerm SCD] getNet]
        } elseif {[string match sky130_fd_sc_hd__*buf_* $master] || [string match sky130_fd_sc_hd__dlygate* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "chain $chain: passes through [$inst getName] ($master)"
        }
        if {[llength $flops] > 100000} {
            error "chain $chain: does not end"
        }
    }

    # one flop a line, scan_in side first
    foreach flop [lreverse $flops] {
        puts $order "$chain $flop"
    }
    puts "scan: chain $chain has [llength $flops] flops"
    incr chained [llength $flops]
    incr chain
}
close $order

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "scan: $chained of $scan_flops scan flops are on $chain chains"
if {$chained != $scan_flops} {
    error "[expr {$scan_flops - $chained}] scan flops are not on a chain, or a chain passes one twice"
}

write_verilog $::env(SCAN_NETLIST)
