name,figure,value
tonopah_src,bench_input_msps,330.006
tonopah_src,bench_output_msps,165.003
tonopah_src,bench_stop_cycles,19859
tonopah_src,bench_stop_events,48
tonopah_src,bench_stop_fixed_cycles,25050
tonopah_src,bench_stop_fixed_events,35
tonopah_src,cell_area_um2,811744
tonopah_src,core_area_um2,4.05179e+06
tonopah_src,die_area_um2,4.14293e+06
tonopah_src,excepted_endpoints,15632
tonopah_src,exceptions,42
tonopah_src,hold_slack_ns,0.063347
tonopah_src,max_delays_ns,118.121
tonopah_src,period_ns,12.121
tonopah_src,power_mw,129.931
tonopah_src,setup_slack_ns,0.361934
tonopah_src,synth_cells,64464
tonopah_src,timed_endpoints,45508
tonopah_src,wire_length_um,3.46241e+06
