# vpu_top clock arrivals after the tree: insertion and skew between neighbouring quads

define_corners slow fast
foreach lib $::env(REPORT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(REPORT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

report_clock_latency -clocks clk -include_internal_latency -digits 3

# Latency inside the quad, from its view
proc view_latency {lib kind} {
  set text [read [open $lib]]
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $kind]
  regexp $pattern $text -> value
  return $value
}
set quad_lib_slow [lsearch -inline $::env(REPORT_SLOW_LIBS) *vpu_quad*]
set quad_lib_fast [lsearch -inline $::env(REPORT_FAST_LIBS) *vpu_quad*]
set inside_slow [view_latency $quad_lib_slow max]
set inside_fast [view_latency $quad_lib_fast min]

# Sinks by kind
set quad_pins [get_pins u_quad*/clk]
set sram_pins [get_pins u_sram_*.u_macro/clk*]
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match "sky130_sram*" $master] && $master ne "vpu_quad"} {
    lappend register_pins $pin
  }
}

proc spread {pins kind} {
  set values [lmap pin $pins {get_property $pin arrival_${kind}_rise}]
  return [format "%.3f to %.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

puts "Rising arrivals of clk (ns), slow corner late, fast corner early"
puts [format "  %-28s %-18s %-18s" "" slow fast]
puts [format "  %-28s %-18s %-18s" "top registers ([llength $register_pins])" \
  [spread $register_pins max] [spread $register_pins min]]
puts [format "  %-28s %-18s %-18s" "SRAM clock pins ([llength $sram_pins])" \
  [spread $sram_pins max] [spread $sram_pins min]]
foreach pin $quad_pins {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts [format "  %-28s %-18s %-18s" [get_full_name $pin] [format "%.3f" $late] [format "%.3f" $early]]
}
puts [format "  %-28s %-18.3f %-18.3f" "inside the quad (view)" $inside_slow $inside_fast]

# Ring registers of neighbouring quads hang on the same tree inside each
# quad, so their skew is that of the quad clock pins.
set worst 0.0
foreach {first second} {0 1 1 2 2 3 3 0} {
  foreach kind {max min} {
    set skew [expr {abs([get_property [get_pins u_quad$first/clk] arrival_${kind}_rise] \
      - [get_property [get_pins u_quad$second/clk] arrival_${kind}_rise])}]
    set worst [expr {max($worst, $skew)}]
  }
}
set late_quad [tcl::mathfunc::max {*}[lmap pin $quad_pins {get_property $pin arrival_max_rise}]]
set late_register [tcl::mathfunc::max {*}[lmap pin $register_pins {get_property $pin arrival_max_rise}]]
puts [format "Insertion to the last register, slow: %.3f ns (quad registers %.3f, top registers %.3f)" \
  [expr {max($late_quad + $inside_slow, $late_register)}] [expr {$late_quad + $inside_slow}] $late_register]
puts [format "Skew between neighbouring quads' clock pins: %.3f ns" $worst]
