name,figure,value
salida_agg,bench_cycles,10590
salida_agg,bench_output_gbps,4.2948
salida_agg,bench_samples_per_cycle,2
salida_agg,cell_area_um2,666025
salida_agg,core_area_um2,7.0247e+06
salida_agg,die_area_um2,7.14169e+06
salida_agg,excepted_endpoints,152
salida_agg,exceptions,9
salida_agg,hold_slack_ns,0.101489
salida_agg,max_delays_ns,13.3
salida_agg,period_ns,13.333
salida_agg,power_mw,122.604
salida_agg,setup_slack_ns,1.06731
salida_agg,synth_cells,30883
salida_agg,timed_endpoints,67777
salida_agg,wire_length_um,3.58786e+06
salida_agg64,bench_cycles,12074
salida_agg64,bench_output_gbps,4.2948
salida_agg64,bench_samples_per_cycle,2
salida_agg64,cell_area_um2,827132
salida_agg64,core_area_um2,9.90511e+06
salida_agg64,die_area_um2,1.00466e+07
salida_agg64,excepted_endpoints,152
salida_agg64,exceptions,9
salida_agg64,hold_slack_ns,0.111273
salida_agg64,max_delays_ns,13.3
salida_agg64,period_ns,13.333
salida_agg64,power_mw,173.674
salida_agg64,setup_slack_ns,0.311287
salida_agg64,synth_cells,36803
salida_agg64,timed_endpoints,82521
salida_agg64,wire_length_um,4.8556e+06
