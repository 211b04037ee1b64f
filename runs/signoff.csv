name,figure,value
gse,bench_eval_cycles,47781
gse,cell_area_um2,19072.2
gse,core_area_um2,54288
gse,die_area_um2,56337.1
gse,excepted_endpoints,356
gse,exceptions,14
gse,hold_slack_ns,-0.001481
gse,max_delays_ns,1
gse,period_ns,1
gse,power_mw,123.826
gse,setup_slack_ns,0.005449
gse,synth_cells,121718
gse,timed_endpoints,74669
gse,wire_length_um,1.05278e+06
