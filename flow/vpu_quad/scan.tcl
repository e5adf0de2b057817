# vpu_quad scan chains, stitched by location after the first placement

set block [ord::get_db_block]
set chain_count 4
set band [ord::microns_to_dbu 20.0]

# Flops in serpentine order (lsort is stable)
# Bands 20 um tall are walked west to east and back, so each link is short.
set ordered {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $row $key $inst]
}
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]
set flop_count [llength $ordered]

# Scan enable
set enable [[$block findBTerm scan_en] getNet]

# Chains
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }

    foreach entry [lrange $ordered $first $last] {
        set flop [lindex $entry 2]
        [$flop findITerm SCE] connect $enable
        [$flop findITerm SCD] connect $previous
        set previous [[$flop findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$flop getId]"]
            [$flop findITerm Q] connect $previous
        }
    }

    # The RTL ties scan_out low. The tie cell goes once its last load has moved to a chain.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0} {
            set ties {}
            foreach iterm [$tied getITerms] {
                lappend ties [$iterm getInst]
            }
            odb::dbNet_destroy $tied
            foreach tie $ties {
                set used 0
                foreach iterm [$tie getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
                }
                if {!$used} { odb::dbInst_destroy $tie }
            }
        }
    }
    puts "vpu_quad: chain $chain has [expr {$last - $first + 1}] flops"
}
