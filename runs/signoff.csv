name,figure,value
guava_prach,bench_occasion_cycles,65620
guava_prach,cell_area_um2,16538.2
guava_prach,core_area_um2,44125
guava_prach,die_area_um2,46008.3
guava_prach,excepted_endpoints,428
guava_prach,exceptions,8
guava_prach,hold_slack_ns,0.009939
guava_prach,max_delays_ns,10.941
guava_prach,period_ns,0.941
guava_prach,power_mw,56.6572
guava_prach,setup_slack_ns,0.029466
guava_prach,synth_cells,89718
guava_prach,timed_endpoints,86512
guava_prach,wire_length_um,683213
guava_prach_eco1,bench_occasion_cycles,65620
guava_prach_eco1,cell_area_um2,16791.7
guava_prach_eco1,core_area_um2,44125
guava_prach_eco1,die_area_um2,46008.3
guava_prach_eco1,excepted_endpoints,428
guava_prach_eco1,exceptions,8
guava_prach_eco1,hold_slack_ns,0.006726
guava_prach_eco1,max_delays_ns,10.941
guava_prach_eco1,period_ns,0.941
guava_prach_eco1,power_mw,57.0395
guava_prach_eco1,setup_slack_ns,0.028296
guava_prach_eco1,synth_cells,90420
guava_prach_eco1,timed_endpoints,87858
guava_prach_eco1,wire_length_um,693923
