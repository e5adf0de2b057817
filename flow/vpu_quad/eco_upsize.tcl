# vpu_quad ECO edit: buf_8 for the weak buffers on the worst paths
#
# Sign-off of the fifth round's quad read -0.0085 ns on one path whose two
# placement buffers (buf_4) drove 192 and 153 fF with 0.94 ns each, while
# the sizing rounds had changed five other cells (runs/make_signoff_10.rst).
# Every buffer of up to buf_6 that drives eight or more loads on a path under
# the margin becomes a buf_8 before the round's own sizing.
set upsize_margin 0.15
set upsize_weak {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4
  sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_4}

set upsize_done [dict create]
set upsize_paths [find_timing_paths -path_delay max -group_path_count 200 \
  -endpoint_path_count 1 -slack_max $upsize_margin]
foreach path $upsize_paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [$inst getName]
    if {[dict exists $upsize_done $name] || [[$inst getMaster] getName] ni $upsize_weak} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads < 8} {
      continue
    }
    dict set upsize_done $name [[$inst getMaster] getName]
    replace_cell [get_cells $name] sky130_fd_sc_hd__buf_8
  }
}
puts "eco_upsize.tcl: [llength $upsize_paths] paths under $upsize_margin ns, [dict size $upsize_done] buffers made buf_8"
dict for {name master} $upsize_done {
  puts "eco_upsize.tcl: $name was $master"
}
