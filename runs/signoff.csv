name,figure,value
gse,bench_eval_cycles,47781
gse,cell_area_um2,19079.5
gse,core_area_um2,54288
gse,die_area_um2,56337.1
gse,excepted_endpoints,356
gse,exceptions,14
gse,hold_slack_ns,0.000782
gse,max_delays_ns,1
gse,period_ns,1
gse,power_mw,123.819
gse,setup_slack_ns,0.006852
gse,synth_cells,121718
gse,timed_endpoints,74669
gse,wire_length_um,1.05324e+06
gse-leak,bench_eval_cycles,47781
gse-leak,cell_area_um2,19079.5
gse-leak,core_area_um2,54288
gse-leak,die_area_um2,56337.1
gse-leak,excepted_endpoints,356
gse-leak,exceptions,14
gse-leak,hold_slack_ns,0.005218
gse-leak,max_delays_ns,1
gse-leak,period_ns,1
gse-leak,power_mw,122.721
gse-leak,setup_slack_ns,0.007832
gse-leak,synth_cells,121718
gse-leak,timed_endpoints,74669
gse-leak,wire_length_um,1.05324e+06
