name,figure,value
sacc_channel,bench_channel_samples_per_cycle,2
sacc_channel,bench_cycles,99725
sacc_channel,bench_row_cycles_four,1024
sacc_channel,bench_row_cycles_lone,506
sacc_channel,bench_spectrum_cycles,16
sacc_channel,cell_area_um2,211884
sacc_channel,core_area_um2,1.00763e+06
sacc_channel,die_area_um2,1.02828e+06
sacc_channel,excepted_endpoints,244
sacc_channel,exceptions,14
sacc_channel,hold_slack_ns,0.016125
sacc_channel,max_delays_ns,8.695
sacc_channel,multicycles,3
sacc_channel,period_ns,8.695
sacc_channel,power_mw,20.107
sacc_channel,setup_slack_ns,0.189299
sacc_channel,synth_cells,8119
sacc_channel,timed_endpoints,10489
sacc_channel,wire_length_um,816968
sacc_top,bench_channel_samples_per_cycle,2
sacc_top,bench_cycles,99725
sacc_top,bench_row_cycles_four,1024
sacc_top,bench_row_cycles_lone,506
sacc_top,bench_spectrum_cycles,16
sacc_top,cell_area_um2,510431
sacc_top,core_area_um2,6.36817e+06
sacc_top,die_area_um2,6.48e+06
sacc_top,excepted_endpoints,214
sacc_top,exceptions,12
sacc_top,hold_slack_ns,0.017827
sacc_top,max_delays_ns,8.695
sacc_top,period_ns,8.695
sacc_top,power_mw,132.935
sacc_top,setup_slack_ns,0.561191
sacc_top,synth_cells,18894
sacc_top,timed_endpoints,23936
sacc_top,wire_length_um,2.62541e+06
