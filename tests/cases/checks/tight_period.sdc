# clk_core at 1.0 ns, too short for the partition's path through four buffers
create_clock -name clk_core -period 1.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 0.2 [get_ports data_in]
set_input_delay {*}$outside -min 0.3 [get_ports data_in]
set_output_delay {*}$outside -max 0.2 [get_ports data_out]
set_output_delay {*}$outside -min 0.0 [get_ports data_out]
set_false_path -from [get_ports rst_n]
