# q has no output delay, so u_reg1's output path ends unconstrained
create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay -clock clk 2.0 [get_ports d]
