create_clock -name clk -period 1176 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay -clock clk 500 [get_ports {rst_n valid}]
set_output_delay -clock clk 500 [get_ports fault]
