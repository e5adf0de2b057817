# Floorplan targets that flow_tiny.def meets
set aspect_ratio {0.2 0.5}
set utilization_pct {50 80}
set pin_sides {
    west  {d}
    east  {q}
    south {clk}
}
set corner_pins {clk south-west 5}
set max_signal_layer met4
set supply_pin_layer met1
set keepouts {{19.0 0.0 23.0 8.16}}
