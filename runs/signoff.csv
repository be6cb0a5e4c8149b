name,figure,value
fujara_sfn,bench_channel_msps_min,9.143
fujara_sfn,bench_emission_latency_max_cycles,19
fujara_sfn,bench_emission_latency_min_cycles,19
fujara_sfn,bench_output_msps,36.571
fujara_sfn,cell_area_um2,12682.9
fujara_sfn,core_area_um2,182212
fujara_sfn,die_area_um2,186009
fujara_sfn,emission_latency_spread_cycles,0
fujara_sfn,excepted_endpoints,4726
fujara_sfn,exceptions,39
fujara_sfn,hold_slack_ns,0.003061
fujara_sfn,max_delays_ns,69.6
fujara_sfn,period_ns,1
fujara_sfn,power_mw,95.2829
fujara_sfn,setup_slack_ns,0.003293
fujara_sfn,synth_cells,83811
fujara_sfn,timed_endpoints,51675
fujara_sfn,wire_length_um,810397
