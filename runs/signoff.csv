name,figure,value
hornachos_map,bench_first_stream_cycles,4130
hornachos_map,bench_latency_cycles,34
hornachos_map,bench_measured_pass_period,4106
hornachos_map,bench_pass_cycles,4106
hornachos_map,bench_window_columns,6
hornachos_map,cell_area_um2,16001.7
hornachos_map,core_area_um2,57106.9
hornachos_map,die_area_um2,59234.5
hornachos_map,excepted_endpoints,2502
hornachos_map,exceptions,12
hornachos_map,hold_slack_ns,0.00924
hornachos_map,latency_beyond_window,16
hornachos_map,max_delays_ns,33.5295
hornachos_map,period_ns,1.1765
hornachos_map,power_mw,147.581
hornachos_map,setup_slack_ns,0.056994
hornachos_map,synth_cells,111999
hornachos_map,timed_endpoints,54038
hornachos_map,wire_length_um,702609
