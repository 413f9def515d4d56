name,figure,value
sacc_channel,bench_channel_samples_per_cycle,2
sacc_channel,bench_cycles,99842
sacc_channel,bench_spectrum_cycles,16
sacc_channel,cell_area_um2,265292
sacc_channel,core_area_um2,1.06888e+06
sacc_channel,die_area_um2,1.0906e+06
sacc_channel,excepted_endpoints,120
sacc_channel,exceptions,12
sacc_channel,hold_slack_ns,-0.414833
sacc_channel,max_delays_ns,8.695
sacc_channel,period_ns,8.695
sacc_channel,power_mw,21.9707
sacc_channel,setup_slack_ns,-1.30907
sacc_channel,synth_cells,10201
sacc_channel,timed_endpoints,12510
sacc_channel,wire_length_um,1.08427e+06
