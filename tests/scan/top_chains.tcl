# Top netlist and scan chain table from a placed or later vpu_top database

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

# The clock delay cells (clkdlybuf4s*) that the top's tree puts ahead of its
# early regions count as buffers: without them the release run's check traced
# 957 registers behind them to no clock (runs/release_1_0.rst).
proc is_buffer {master} {
  return [expr {[string match sky130_fd_sc_hd__*buf_* $master] || [string match sky130_fd_sc_hd__dlygate* $master] ||
    [string match sky130_fd_sc_hd__clkdlybuf* $master]}]
}

# Port behind a pin, through buffers only
proc source_port {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    if {[string match *dbBTerm $driver]} { return [$driver getName] }
    set inst [$driver getInst]
    if {![is_buffer [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Clock port and polarity behind a clock pin, through buffers, inverters and clock gates
proc clock_of {pin} {
  set net [$pin getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    if {[string match *dbBTerm $driver]} { return "[$driver getName] [expr {$inverted ? "falling" : "rising"}]" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__*dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sky130_fd_sc_hd__*inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return "none"
}

# Quad chain lengths, from the quad's own chain order
set quad_length [dict create]
set order [open $::env(SCAN_QUAD_CHAINS)]
while {[gets $order line] >= 0} {
  dict incr quad_length [lindex $line 0]
}
close $order
if {[dict size $quad_length] != 4} {
  error "$::env(SCAN_QUAD_CHAINS) holds [dict size $quad_length] quad chains, not 4"
}

set failures 0
proc fail {message} {
  puts "scan-top: FAIL, $message"
  incr ::failures
}

# Chains, walked back from each scan_out to its scan_in
# Each element is {flop NAME CLOCK}, {quad INSTANCE CHAIN CLOCK} or {lockup NAME CLOCK}.
set chain_elements [dict create]
set chain 0
while {[set scan_out [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
  set net [$scan_out getNet]
  set elements {}
  while 1 {
    if {$net eq "NULL"} {
      error "chain $chain: an open net after [llength $elements] elements"
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "chain $chain: net [$net getName] has no driver"
    }
    if {[string match *dbBTerm $driver]} {
      if {[$driver getName] ne "scan_in\[$chain\]"} {
        error "chain $chain: reaches port [$driver getName], not scan_in\[$chain\]"
      }
      break
    }

    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "vpu_quad"} {
      if {![regexp {^scan_out\[(\d)\]$} [[$driver getMTerm] getName] -> quad_chain]} {
        error "chain $chain: passes through [$inst getName]/[[$driver getMTerm] getName]"
      }
      lappend elements [list quad [$inst getName] $quad_chain [clock_of [$inst findITerm clk]]]
      set net [[$inst findITerm "scan_in\[$quad_chain\]"] getNet]
    } elseif {[string match sky130_fd_sc_hd__s*df* $master]} {
      lappend elements [list flop [$inst getName] [clock_of [$inst findITerm CLK]]]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sky130_fd_sc_hd__dlxtn* $master]} {
      lappend elements [list lockup [$inst getName] [clock_of [$inst findITerm GATE_N]]]
      set net [[$inst findITerm D] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain $chain: passes through [$inst getName] ($master)"
    }
    if {[llength $elements] > 100000} {
      error "chain $chain: does not end"
    }
  }
  dict set chain_elements $chain [lreverse $elements]
  incr chain
}
set chain_count $chain

# Every scan flop and every quad chain once
set seen [dict create]
dict for {chain elements} $chain_elements {
  foreach element $elements {
    if {[lindex $element 0] eq "lockup"} continue
    set key [lrange $element 0 end-1]
    if {[dict exists $seen $key]} {
      fail "[join $key] is on chains [dict get $seen $key] and $chain"
    }
    dict set seen $key $chain
  }
}
set scan_flops 0
set quads 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__s*df* $master]} {
    incr scan_flops
    if {![dict exists $seen [list flop [$inst getName]]]} {
      fail "[$inst getName] is on no chain"
    }
    if {[source_port [$inst findITerm SCE]] ne "scan_en"} {
      fail "[$inst getName] has SCE off scan_en"
    }
  } elseif {$master eq "vpu_quad"} {
    incr quads
    for {set k 0} {$k < 4} {incr k} {
      if {![dict exists $seen [list quad [$inst getName] $k]]} {
        fail "[$inst getName] chain $k is on no top chain"
      }
    }
    if {[source_port [$inst findITerm scan_en]] ne "scan_en"} {
      fail "[$inst getName]/scan_en is off scan_en"
    }
  } elseif {[string match sky130_fd_sc_hd__sdlclkp* $master]} {
    if {[source_port [$inst findITerm SCE]] ne "scan_en"} {
      fail "clock gate [$inst getName] has its test enable off scan_en"
    }
  }
}

# Clocks, levels and lockups
# A chain may pass between the top and a quad, or between quads, only through
# a lockup clocked like the element before it. host_clk flops have a chain of
# their own, so no chain changes clock.
dict for {chain elements} $chain_elements {
  set clocks {}
  set previous ""
  set lockup ""
  foreach element $elements {
    set kind [lindex $element 0]
    set clock [lindex $element end]
    if {[lindex $clock 1] ne "rising"} {
      fail "chain $chain: [lindex $element 1] is clocked by $clock"
    }
    if {[lsearch -exact $clocks [lindex $clock 0]] < 0} { lappend clocks [lindex $clock 0] }
    if {$kind eq "lockup"} {
      # A chain may start at a head lockup beside its scan_in port (the
      # top's chains do since the func-mode decision on the scan ports)
      if {$previous eq "" && $lockup eq "" && [llength $clocks] == 1 && $element eq [lindex $elements 0]} {
        set lockup $element
        continue
      }
      if {$previous eq "" || $lockup ne ""} {
        fail "chain $chain: lockup [lindex $element 1] follows no element or another lockup"
      } elseif {$clock ne [lindex $previous end]} {
        fail "chain $chain: lockup [lindex $element 1] is clocked by $clock, the element before it by [lindex $previous end]"
      }
      set lockup $element
      continue
    }
    set level [expr {$kind eq "quad" ? [lindex $element 1] : "top"}]
    if {$previous ne ""} {
      set previous_level [expr {[lindex $previous 0] eq "quad" ? [lindex $previous 1] : "top"}]
      if {$previous_level ne $level && $lockup eq ""} {
        fail "chain $chain: no lockup between [lrange $previous 0 end-1] and [lrange $element 0 end-1]"
      }
    }
    set previous $element
    set lockup ""
  }
  if {$lockup ne ""} {
    fail "chain $chain: ends on lockup [lindex $lockup 1]"
  }
  if {[llength $clocks] > 1} {
    fail "chain $chain: mixes clocks $clocks"
  }
}

# Synchronizers
# A first stage must be followed on its chain by the flop it feeds, so that its
# Q reaches only the second stage, and must not end a chain.
dict for {chain elements} $chain_elements {
  for {set index 0} {$index < [llength $elements]} {incr index} {
    set element [lindex $elements $index]
    if {[lindex $element 0] ne "flop" || ![regexp {\.stage1\$} [string map {\\ ""} [lindex $element 1]]]} continue
    set next [lindex $elements [expr {$index + 1}]]
    set stage2 ""
    set loads {}
    foreach iterm [[[[$block findInst [lindex $element 1]] findITerm Q] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "D"} { set stage2 [[$iterm getInst] getName] }
      if {[lsearch -exact $loads [[$iterm getInst] getName]] < 0} { lappend loads [[$iterm getInst] getName] }
    }
    if {[llength $loads] != 1} {
      fail "synchronizer stage [lindex $element 1] drives [llength $loads] cells, not only its second stage"
    }
    if {$next eq ""} {
      fail "chain $chain ends on synchronizer stage [lindex $element 1]"
    } elseif {[lindex $next 0] ne "flop" || [lindex $next 1] ne $stage2} {
      fail "chain $chain: synchronizer stage [lindex $element 1] is followed by [lindex $next 1], not $stage2"
    }
  }
}

# Chain table, top flop order and netlist
set table [open $::env(SCAN_TABLE) w]
set top_order [open $::env(SCAN_TOP_FLOPS) w]
puts $table "# chain length top_flops quad_chains lockups clock segments"
set lengths {}
dict for {chain elements} $chain_elements {
  set length 0
  set top_flops 0
  set lockups 0
  set segments {}
  set run 0
  foreach element $elements {
    switch [lindex $element 0] {
      flop {
        incr top_flops
        incr run
        puts $top_order "$chain [lindex $element 1]"
      }
      quad {
        if {$run > 0} { lappend segments "top:$run" }
        set run 0
        lappend segments "[lindex $element 1].[lindex $element 2]:[dict get $quad_length [lindex $element 2]]"
        incr length [dict get $quad_length [lindex $element 2]]
      }
      lockup {
        if {$run > 0} { lappend segments "top:$run" }
        set run 0
        lappend segments lockup
        incr lockups
      }
    }
  }
  if {$run > 0} { lappend segments "top:$run" }
  incr length $top_flops
  set quad_chains [llength [lsearch -all -regexp $segments {^u_}]]
  set clock [lindex [lindex $elements 0 end] 0]
  puts $table "$chain $length $top_flops $quad_chains $lockups $clock [join $segments ,]"
  puts "scan-top: chain $chain, $length flops ($top_flops top, $quad_chains quad chains), $lockups lockups, $clock: [join $segments " "]"
}
close $table
close $top_order

puts "scan-top: $scan_flops top scan flops and [expr {4 * $quads}] quad chains on $chain_count chains"
if {$failures > 0} {
  error "$failures structural failures"
}
write_verilog $::env(SCAN_NETLIST)
