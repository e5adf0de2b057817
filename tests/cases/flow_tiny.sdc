# Reference constraints for flow_tiny.def: every flow check passes
create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay -clock clk 2.0 [get_ports d]
set_output_delay -clock clk 2.0 [get_ports q]
