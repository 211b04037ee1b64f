name,figure,value
gse,bench_eval_cycles,47781
gse,cell_area_um2,18903.7
gse,core_area_um2,54173.2
gse,die_area_um2,56220.5
gse,excepted_endpoints,356
gse,exceptions,14
gse,hold_slack_ns,-0.032268
gse,max_delays_ns,1
gse,period_ns,1
gse,setup_slack_ns,-0.15095
gse,synth_cells,119237
gse,timed_endpoints,74685
gse,wire_length_um,1.09701e+06
