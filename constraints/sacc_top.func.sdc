# sacc_top, functional mode

# clocks
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name adc_clk0 -period 12.5 [get_ports adc0_clk]
create_clock -name adc_clk1 -period 12.5 [get_ports adc1_clk]
create_clock -name adc_clk2 -period 12.5 [get_ports adc2_clk]
create_clock -name adc_clk3 -period 12.5 [get_ports adc3_clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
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
    set_driving_cell -lib_cell sg13g2_buf_4 [get_ports {clk_core adc0_clk adc1_clk adc2_clk adc3_clk cfg_clk}]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ADC interfaces
# Data is valid from 4.5 ns before to 1.0 ns after each rising edge of the
# forwarded clock, measured at the pins.
foreach channel {0 1 2 3} {
    set adc_inputs [get_ports "adc${channel}_data\[*\] adc${channel}_ovr\[*\]"]
    set_input_delay -clock adc_clk$channel -max 8.0 $adc_inputs
    set_input_delay -clock adc_clk$channel -min 1.0 $adc_inputs
}

# clk_core interfaces
set outside [at_mean_arrival clk_core]

# rows out and tiles in (DMA)
set dma_inputs [get_ports {row_ready tile_valid tile_data[*] tile_chan[*] tile_step[*] tile_pos[*] tile_last}]
set dma_outputs [get_ports {row_valid row_data[*] row_chan[*] row_step[*] row_pos[*] row_last tile_ready}]
set_input_delay {*}$outside -max 4.3 $dma_inputs
set_input_delay {*}$outside -min 0.0 $dma_inputs
set_output_delay {*}$outside -max 4.3 $dma_outputs
set_output_delay {*}$outside -min 0.0 $dma_outputs

# spectra out (fitting engine)
set_input_delay {*}$outside -max 3.9 [get_ports spec_ready]
set_input_delay {*}$outside -min 0.0 [get_ports spec_ready]
set spec_outputs [get_ports {spec_valid spec_data[*] spec_chan[*] spec_pos[*] spec_step[*] spec_last}]
set_output_delay {*}$outside -max 3.9 $spec_outputs
set_output_delay {*}$outside -min 0.0 $spec_outputs

# synthesizer controller
set_input_delay {*}$outside -max 4.8 [get_ports synth_ack]
set_input_delay {*}$outside -min 0.0 [get_ports synth_ack]
set synth_outputs [get_ports {synth_req synth_step[*] synth_trig synth_pump_on}]
set_output_delay {*}$outside -max 4.8 $synth_outputs
set_output_delay {*}$outside -min 0.0 $synth_outputs

# cfg_clk interface (register port)
set cfg_outside [at_mean_arrival cfg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 10.0 $reg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $reg_inputs
set_output_delay {*}$cfg_outside -max 10.0 $reg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $reg_outputs

# scan ports
# Scan-data pins are checked in every mode, so each scan port is timed in the
# clock of its chain with 40% of that cycle outside. Ports 6N to 6N+2 serve
# the ADC chains of partition N, 33 the cfg_clk chain.
foreach channel {0 1 2 3} {
    set first [expr {6 * $channel}]
    set adc_scan_inputs [get_ports [lmap bit {0 1 2} {format "scan_in\[%d\]" [expr {$first + $bit}]}]]
    set adc_scan_outputs [get_ports [lmap bit {0 1 2} {format "scan_out\[%d\]" [expr {$first + $bit}]}]]
    set adc_outside [at_mean_arrival adc_clk$channel]
    set_input_delay {*}$adc_outside -max 5.0 $adc_scan_inputs
    set_input_delay {*}$adc_outside -min 0.0 $adc_scan_inputs
    set_output_delay {*}$adc_outside -max 5.0 $adc_scan_outputs
    set_output_delay {*}$adc_outside -min 0.0 $adc_scan_outputs
}
set core_scan_inputs [get_ports [lmap bit {3 4 5 9 10 11 15 16 17 21 22 23 24 25 26 27 28 29 30 31 32} {format "scan_in\[%d\]" $bit}]]
set core_scan_outputs [get_ports [lmap bit {3 4 5 9 10 11 15 16 17 21 22 23 24 25 26 27 28 29 30 31 32} {format "scan_out\[%d\]" $bit}]]
set_input_delay {*}$outside -max 3.5 $core_scan_inputs
set_input_delay {*}$outside -min 0.0 $core_scan_inputs
set_output_delay {*}$outside -max 3.5 $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max 8.0 [get_ports {scan_in[33]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[33]}]
set_output_delay {*}$cfg_outside -max 8.0 [get_ports {scan_out[33]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[33]}]

# asynchronous resets
# Each reset pin is asserted asynchronously and released through a reset
# synchronizer of each domain that it clears, here or in a partition. Bound
# its wire to one core cycle and skip hold, which has no meaning for an
# unclocked pin.
set reset_ports [get_ports {core_rst_n cfg_rst_n adc0_rst_n adc1_rst_n adc2_rst_n adc3_rst_n}]
set_max_delay 8.695 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# crossings between cfg_clk and clk_core
# The request and acknowledge cross through synchronizers, and the address and
# data are held until the far side has seen them. Bound each path to one core
# cycle, so that held words settle before the synchronized strobe, and skip
# hold, which is checked between unrelated edges.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk_core]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks cfg_clk]
