# vpu_quad after the clock tree

# Port budgets
# The SDC is read again once the tree exists, so that each port delay counts from
# the mean arrival at the quad's registers. Repair runs here rather than in the
# stock step, which would repair against the budgets from before the tree.
set ::clock_tree_built 1

# Entry clocks of the register files
# The tree puts three clkbuf_16 on each gated entry clock of 16 registers (a
# root and two sink buffers, 192 in the quad). They stood 18 and 13 to a 45 um
# window in the register files of PE 1 and PE 2, where the detailed route of
# the first rebuild stalled on met1 shorts (cell density 98% in those windows
# after the tree, 76% and 87% before it). The root drives two buffers and
# becomes a clkbuf_2; a sink buffer drives eight registers and becomes a
# clkbuf_8, whose slew at the typical corner stays under the clock-pin slew
# limit of the specification with 30 fF of load. Each swap keeps the cell's
# origin, and the smaller cell fits in the larger one's sites.
set block [ord::get_db_block]
set db [ord::get_db]

# Entry-clock sink clusters
# In the wide register-file bands an entry's 16 registers span up to 250 um.
# The tree's buffers are not members of the file's region, so the legaliser
# kept them outside the band, and each leaf net ran up to 250 um from the band's
# edge (slew over 200 ps at tt after routing). We sort each entry's registers
# along the longer side of their box, give the first eight to one sink buffer
# and the rest to the other, make the entry's buffers and the tree's dummy
# loads members of the region, and put each at the centre of its registers.
# Detailed placement below legalizes them.
set entry_leaves [dict create]
foreach net [$block getNets] {
  if {[regexp {^clknet_1_[01]__leaf_(.*entry_clock)$} [$net getName] -> entry_name]} {
    dict lappend entry_leaves $entry_name $net
  }
}
set entry_moved 0
dict for {entry_name leaf_nets} $entry_leaves {
  set sinks {}
  set drivers {}
  foreach net $leaf_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
  }
  if {[llength $leaf_nets] != 2 || [llength $drivers] != 2 || [llength $sinks] != 16} {
    error "cts.tcl: $entry_name has [llength $leaf_nets] leaf nets, [llength $drivers] drivers and [llength $sinks] registers, 2, 2 and 16 expected"
  }
  if {![regexp {g_pe\\\[([0-9]+)\\\]} $entry_name -> pe]} {
    error "cts.tcl: no PE in $entry_name"
  }
  set group [$block findGroup rf_pe$pe]
  if {$group eq "NULL"} {
    error "cts.tcl: no region group rf_pe$pe"
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set centres {}
  foreach half [list [lrange $sorted 0 7] [lrange $sorted 8 15]] net $leaf_nets driver $drivers {
    set sum_x 0
    set sum_y 0
    foreach sink $half {
      lassign $sink iterm x y
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
        incr entry_moved
      }
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr {$sum_x / 8}] [expr {$sum_y / 8}]]
    lappend centres $centre
    $group addInst $driver
    $driver setLocation {*}$centre
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$load getGroup] eq "NULL"} {
        $group addInst $load
        $load setLocation {*}$centre
      }
    }
  }
  foreach iterm [[[[lindex $drivers 0] findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set root [$iterm getInst]
      if {[$root getGroup] eq "NULL"} {
        $group addInst $root
        lassign $centres first second
        $root setLocation [expr {([lindex $first 0] + [lindex $second 0]) / 2}] \
            [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
      }
    }
  }
}
puts "vpu_quad: [dict size $entry_leaves] entry clocks clustered by place, $entry_moved registers moved to the other sink buffer"
set entry_root [$db findMaster sky130_fd_sc_hd__clkbuf_2]
set entry_sink [$db findMaster sky130_fd_sc_hd__clkbuf_8]
set entry_swapped [dict create]

# Half perimeter of a leaf net's loads in um
proc entry_leaf_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# A clkbuf_8 on a leaf of 8 registers spread over more than 120 um (half
# perimeter) reached 136 ps at tt with placement parasitics, too close to the
# 150 ps limit before routing, so such leaves keep the tree's clkbuf_16.
set entry_long_span 120.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
    continue
  }
  set out_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_net [$iterm getNet]
    }
  }
  if {$out_net eq "NULL" || ![string match {*entry_clock*} [$out_net getName]]} {
    continue
  }
  set buffer_loads 0
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal] && [string match {sky130_fd_sc_hd__clkbuf_*} [[[$iterm getMTerm] getMaster] getName]]} {
      incr buffer_loads
    }
  }
  if {$buffer_loads > 0} {
    $inst swapMaster $entry_root
    dict incr entry_swapped clkbuf_2
  } elseif {[entry_leaf_span $out_net] > $entry_long_span} {
    dict incr entry_swapped kept_clkbuf_16
  } else {
    $inst swapMaster $entry_sink
    dict incr entry_swapped clkbuf_8
  }
}
puts "vpu_quad: entry clock buffers swapped: $entry_swapped"
source $::env(QUAD_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
