# The second delay names a port that flow_tiny.def does not have
create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay -clock clk 2.0 [get_ports d]
set_output_delay -clock clk 2.0 [get_ports q]
set_output_delay -clock clk 2.0 [get_ports {q_bus[0]}]
