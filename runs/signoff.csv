name,figure,value
salida_agg,bench_cycles,7384
salida_agg,bench_output_gbps,4.2948
salida_agg,bench_samples_per_cycle,2
salida_agg,cell_area_um2,629659
salida_agg,core_area_um2,7.0247e+06
salida_agg,die_area_um2,7.14169e+06
salida_agg,excepted_endpoints,152
salida_agg,exceptions,9
salida_agg,hold_slack_ns,0.06832
salida_agg,max_delays_ns,13.3
salida_agg,period_ns,13.333
salida_agg,power_mw,116.756
salida_agg,setup_slack_ns,0.809933
salida_agg,synth_cells,32778
salida_agg,timed_endpoints,66245
salida_agg,wire_length_um,3.25572e+06
salida_agg_eco1,bench_cycles,10590
salida_agg_eco1,bench_output_gbps,4.2948
salida_agg_eco1,bench_samples_per_cycle,2
salida_agg_eco1,cell_area_um2,630965
salida_agg_eco1,core_area_um2,7.0247e+06
salida_agg_eco1,die_area_um2,7.14169e+06
salida_agg_eco1,excepted_endpoints,152
salida_agg_eco1,exceptions,9
salida_agg_eco1,hold_slack_ns,0.06642
salida_agg_eco1,max_delays_ns,13.3
salida_agg_eco1,period_ns,13.333
salida_agg_eco1,power_mw,117.492
salida_agg_eco1,setup_slack_ns,0.809615
salida_agg_eco1,synth_cells,31042
salida_agg_eco1,timed_endpoints,66335
salida_agg_eco1,wire_length_um,3.26599e+06
