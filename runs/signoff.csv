name,figure,value
crb_chan,bench_alloc_per_kcycle,1000
crb_chan,bench_chunk_move_cycles,128
crb_chan,bench_hit_latency_cycles,4
crb_chan,bench_hit_lookups_per_kcycle,1000
crb_chan,cell_area_um2,8081.31
crb_chan,core_area_um2,22438.8
crb_chan,die_area_um2,22589.5
crb_chan,excepted_endpoints,0
crb_chan,exceptions,2
crb_chan,hold_slack_ns,0.002959
crb_chan,period_ns,1.25
crb_chan,power_mw,24.7348
crb_chan,setup_slack_ns,0.020125
crb_chan,synth_cells,44098
crb_chan,timed_endpoints,45152
crb_chan,wire_length_um,452502
crb_chan-eco,bench_alloc_per_kcycle,1000
crb_chan-eco,bench_chunk_move_cycles,128
crb_chan-eco,bench_hit_latency_cycles,4
crb_chan-eco,bench_hit_lookups_per_kcycle,1000
crb_chan-eco,cell_area_um2,8081.9
crb_chan-eco,core_area_um2,22438.8
crb_chan-eco,die_area_um2,22589.5
crb_chan-eco,excepted_endpoints,0
crb_chan-eco,exceptions,2
crb_chan-eco,hold_slack_ns,0.004597
crb_chan-eco,period_ns,1.25
crb_chan-eco,power_mw,24.8055
crb_chan-eco,setup_slack_ns,0.015384
crb_chan-eco,synth_cells,44098
crb_chan-eco,timed_endpoints,45152
crb_chan-eco,wire_length_um,452509
crb_top,bench_alloc_per_kcycle,1000
crb_top,bench_chunk_move_cycles,128
crb_top,bench_hit_latency_cycles,4
crb_top,bench_hit_lookups_per_kcycle,1000
crb_top,cell_area_um2,8037.39
crb_top,core_area_um2,130285
crb_top,die_area_um2,130691
crb_top,excepted_endpoints,0
crb_top,exceptions,2
crb_top,hold_slack_ns,0.004425
crb_top,period_ns,1.25
crb_top,power_mw,141.437
crb_top,setup_slack_ns,0.028023
crb_top,synth_cells,39170
crb_top,timed_endpoints,58610
crb_top,wire_length_um,545272
crb_top-eco,bench_alloc_per_kcycle,1000
crb_top-eco,bench_chunk_move_cycles,128
crb_top-eco,bench_hit_latency_cycles,4
crb_top-eco,bench_hit_lookups_per_kcycle,1000
crb_top-eco,cell_area_um2,8037.39
crb_top-eco,core_area_um2,130285
crb_top-eco,die_area_um2,130691
crb_top-eco,excepted_endpoints,0
crb_top-eco,exceptions,2
crb_top-eco,hold_slack_ns,0.006826
crb_top-eco,period_ns,1.25
crb_top-eco,power_mw,141.851
crb_top-eco,setup_slack_ns,0.022355
crb_top-eco,synth_cells,39170
crb_top-eco,timed_endpoints,58610
crb_top-eco,wire_length_um,545272
