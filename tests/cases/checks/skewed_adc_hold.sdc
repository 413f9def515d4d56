# Both clocks at their real periods. The partition's ADC capture flop is
# clocked through three delay cells, so it misses hold, and clk_core passes.
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name adc_clk -period 12.5 [get_ports adc_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

set_input_delay -clock clk_core -max 2.0 [get_ports data_in]
set_input_delay -clock clk_core -min 0.5 [get_ports data_in]
set_output_delay -clock clk_core -max 2.0 [get_ports data_out]
set_output_delay -clock clk_core -min 0.0 [get_ports data_out]
set_input_delay -clock adc_clk -max 2.0 [get_ports adc_in]
set_input_delay -clock adc_clk -min 0.5 [get_ports adc_in]
set_output_delay -clock adc_clk -max 2.0 [get_ports adc_out*]
set_output_delay -clock adc_clk -min 0.0 [get_ports adc_out*]
set_false_path -from [get_ports rst_n]
