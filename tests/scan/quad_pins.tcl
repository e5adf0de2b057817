# Source of every quad scan_in pin, in a vpu_top netlist or database

set source $::env(SCAN_PINS_SOURCE)
if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  read_lef $::env(SCAN_PINS_TECH_LEF)
  foreach lef $::env(SCAN_PINS_LEFS) { read_lef $lef }
  read_verilog $source
  link_design vpu_top
}
set block [ord::get_db_block]

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# What drives a net, through buffers and delay cells. A latch is given by the
# sources of its pins, so that the comparison does not rest on its name or size.
proc net_source {net} {
  while 1 {
    if {$net eq "NULL"} { return "open" }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "undriven" }
    if {[string match *dbBTerm $driver]} { return "port [$driver getName]" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    # clkdlybuf4s* are the clock tree's delay cells and the lockups' hold
    # cells: the release run's check stopped at them (runs/release_1_0.rst)
    if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|dlygate|dlymetal|dlybuf)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sky130_fd_sc_hd__(clk)?inv_} $master]} {
      return "not([net_source [[$inst findITerm A] getNet]])"
    } elseif {[string match sky130_fd_sc_hd__conb_* $master]} {
      return [expr {[[$driver getMTerm] getName] eq "HI" ? "constant 1" : "constant 0"}]
    } elseif {[regexp {^sky130_fd_sc_hd__(dlx[a-z]*)_\d+$} $master -> latch]} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs "[[$iterm getMTerm] getName]=[net_source [$iterm getNet]]"
        }
      }
      return "$latch\([join [lsort $inputs] ", "]\)"
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
}

set sources [dict create]
foreach inst [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vpu_quad"} continue
  $inst getName
}]] {
  for {set k 0} {$k < 4} {incr k} {
    set pin [[$block findInst $inst] findITerm "scan_in\[$k\]"]
    set text [net_source [$pin getNet]]
    regsub -all {not\(not\((.*)\)\)} $text {\1} text
    dict set sources "$inst/scan_in\[$k\]" $text
  }
}
if {[dict size $sources] != 16} {
  error "quad_pins: [dict size $sources] quad scan_in pins in $source, not 16"
}

set listing [open $::env(SCAN_PINS_OUT) w]
dict for {pin text} $sources { puts $listing "$pin $text" }
close $listing

# Against the other netlist's listing
if {[info exists ::env(SCAN_PINS_AGAINST)]} {
  set other [dict create]
  set file [open $::env(SCAN_PINS_AGAINST)]
  while {[gets $file line] >= 0} {
    dict set other [lindex [split $line] 0] [join [lrange [split $line] 1 end]]
  }
  close $file
  set differences 0
  dict for {pin text} $sources {
    if {![dict exists $other $pin]} {
      puts "quad_pins: $pin is missing from $::env(SCAN_PINS_AGAINST)"
      incr differences
    } elseif {[dict get $other $pin] ne $text} {
      puts "quad_pins: $pin differs: [dict get $other $pin] before, $text in $source"
      incr differences
    }
  }
  if {$differences > 0} {
    puts "quad_pins: FAIL, $differences of 16 quad scan_in pins differ"
    exit 1
  }
  puts "quad_pins: PASS, all 16 quad scan_in pins have the same source"
}
