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
set entry_root [$db findMaster sky130_fd_sc_hd__clkbuf_2]
set entry_sink [$db findMaster sky130_fd_sc_hd__clkbuf_8]
set entry_swapped [dict create]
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
