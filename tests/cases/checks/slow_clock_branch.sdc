# A clock-path slew limit that the delay cells break
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_max_transition 0.05 -clock_path [get_clocks clk_core]
set_input_delay -clock clk_core 1.0 [get_ports data_in]
set_output_delay -clock clk_core 1.0 [get_ports data_out]
