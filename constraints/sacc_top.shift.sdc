# sacc_top, scan shift mode

# clocks
# The test clock enters at clk_core, and every clock mux passes it on, so the
# cfg_clk flops and the partitions' ADC-domain flops are clk_core sinks here.
create_clock -name clk_core -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Shift mode: the clock muxes select clk_core and every scan flop takes its
# scan-data pin. The reset synchronizers pass the raw pins, which the tester
# holds inactive, so a shifted bit never resets a domain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set reset_ports [get_ports {core_rst_n cfg_rst_n adc0_rst_n adc1_rst_n adc2_rst_n adc3_rst_n}]
set_case_analysis 1 $reset_ports

# Each partition's clock mux passes clk_core to its ADC domain here, which
# the partition's functional timing view cannot show, so the unused ADC
# clock pins are held low.
set_case_analysis 0 [get_ports {adc0_clk adc1_clk adc2_clk adc3_clk}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 [get_ports clk_core]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# every port on the test clock
# Shift runs at 20 MHz from the tester. Functional pins stay timed, because the
# data pins of scan flops are checked whatever scan_en holds, and each side
# gets 40% of the cycle.
set outside [at_mean_arrival clk_core]
set timed_inputs [get_ports {adc*_data[*] adc*_ovr[*] reg_req reg_write reg_addr[*] reg_wdata[*] synth_ack row_ready tile_valid tile_data[*] tile_chan[*] tile_step[*] tile_pos[*] tile_last spec_ready scan_in[*]}]
set_input_delay {*}$outside -max 20.0 $timed_inputs
set_input_delay {*}$outside -min 0.0 $timed_inputs
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
