name,figure,value
salida_agg,cell_area_um2,680864
salida_agg,core_area_um2,7.0247e+06
salida_agg,die_area_um2,7.14169e+06
salida_agg,hold_slack_ns,0.068351
salida_agg,period_ns,13.333
salida_agg,power_mw,118.421
salida_agg,setup_slack_ns,0.711552
salida_agg,synth_cells,33708
salida_agg,wire_length_um,3.08383e+06
