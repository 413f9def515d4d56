# spare_place at the core clock
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_input_delay -clock clk_core 2.0 [get_ports {data_in rst_n}]
set_output_delay -clock clk_core 2.0 [get_ports data_out]
