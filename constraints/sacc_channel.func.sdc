# sacc_channel, functional mode

# clocks
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name adc_clk -period 12.5 [get_ports adc_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Functional mode: each clock mux passes its functional clock, each reset
# synchronizer drives its domain, and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# Timing views are written without a driver on the clock pins, because
# write_timing_model would add its delay to every arc of the view.
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 [get_ports {clk_core adc_clk}]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# adc_clk interface
# The top passes the ADC pins straight down, so the channel sees the block's
# window: data valid from 4.5 ns before to 1.0 ns after each rising edge.
set adc_inputs [get_ports {adc_data[*] adc_ovr[*]}]
set_input_delay -clock adc_clk -max 8.0 $adc_inputs
set_input_delay -clock adc_clk -min 1.0 $adc_inputs

# clk_core interface
# Every south port is a flop at each end with only top-level wire between, so
# the top is given 60% of the cycle (5.2 ns) and the channel keeps 3.5 ns.
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {trig_* csr_req csr_write csr_addr[*] csr_wdata[*] row_ready}]
set core_outputs [get_ports {chan_free chan_busy csr_ack csr_rdata[*] row_valid row_data[*] row_step[*] row_pos[*] row_last}]
set_input_delay {*}$outside -max 5.2 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 5.2 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# scan ports
# Scan-data pins are checked in every mode, so the ports keep the south
# budget in the clock of their chain: chains 0 to 2 are on adc_clk.
set adc_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set adc_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set core_scan_inputs [get_ports {scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[3] scan_out[4] scan_out[5]}]
set adc_outside [at_mean_arrival adc_clk]
set_input_delay {*}$adc_outside -max 7.5 $adc_scan_inputs
set_input_delay {*}$adc_outside -min 0.0 $adc_scan_inputs
set_output_delay {*}$adc_outside -max 7.5 $adc_scan_outputs
set_output_delay {*}$adc_outside -min 0.0 $adc_scan_outputs
set_input_delay {*}$outside -max 5.2 $core_scan_inputs
set_input_delay {*}$outside -min 0.0 $core_scan_inputs
set_output_delay {*}$outside -max 5.2 $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs

# asynchronous resets
# Each reset pin is asserted asynchronously and released through a reset
# synchronizer of each domain that it clears. Bound its wire to one core cycle
# and skip hold, which has no meaning for an unclocked pin.
set reset_ports [get_ports {core_rst_n adc_rst_n}]
set_max_delay 8.695 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# crossings between adc_clk and clk_core
# Every path between the two clocks ends in a synchronizer or is FIFO data
# qualified by a synchronized Gray pointer. Bound each to one core cycle, so
# that the bits of a pointer never arrive a destination cycle apart, and skip
# hold, which is checked between unrelated edges.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk_core]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks adc_clk]

# readout row settings
# The shift and the empty-row flag are loaded at row_start and then hold for
# the whole row, and the first read data reach the scaled registers four
# cycles later. An assertion in chan_readout checks in every bench run that
# both are stable for two cycles before each load, so the shifter has two.
set row_settings [get_cells {u_readout/shift* u_readout/empty_row*}]
set scaled_registers [get_cells {u_readout/even_scaled* u_readout/odd_scaled*}]
set_multicycle_path 2 -setup -from $row_settings -to $scaled_registers
set_multicycle_path 1 -hold -from $row_settings -to $scaled_registers
