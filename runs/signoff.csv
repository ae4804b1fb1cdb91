name,figure,value
tonopah_src,bench_input_msps,330.006
tonopah_src,bench_output_msps,165.003
tonopah_src,bench_stop_cycles,40421
tonopah_src,bench_stop_events,64
tonopah_src,cell_area_um2,795424
tonopah_src,core_area_um2,4.05179e+06
tonopah_src,die_area_um2,4.14293e+06
tonopah_src,excepted_endpoints,15480
tonopah_src,exceptions,42
tonopah_src,hold_slack_ns,0.091569
tonopah_src,max_delays_ns,118.121
tonopah_src,period_ns,12.121
tonopah_src,power_mw,128.918
tonopah_src,setup_slack_ns,0.148751
tonopah_src,synth_cells,64641
tonopah_src,timed_endpoints,45040
tonopah_src,wire_length_um,3.52981e+06
