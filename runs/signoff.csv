name,figure,value
crb_chan,bench_alloc_per_kcycle,1000
crb_chan,bench_chunk_move_cycles,128
crb_chan,bench_hit_latency_cycles,4
crb_chan,bench_hit_lookups_per_kcycle,1000
crb_chan,cell_area_um2,8456.39
crb_chan,core_area_um2,24420.7
crb_chan,die_area_um2,24577.8
crb_chan,excepted_endpoints,0
crb_chan,exceptions,2
crb_chan,hold_slack_ns,0.002284
crb_chan,period_ns,1.25
crb_chan,power_mw,25.0624
crb_chan,setup_slack_ns,0.020894
crb_chan,synth_cells,45087
crb_chan,timed_endpoints,50516
crb_chan,wire_length_um,462704
crb_chan-eco,bench_alloc_per_kcycle,1000
crb_chan-eco,bench_chunk_move_cycles,128
crb_chan-eco,bench_hit_latency_cycles,4
crb_chan-eco,bench_hit_lookups_per_kcycle,1000
crb_chan-eco,cell_area_um2,8456.39
crb_chan-eco,core_area_um2,24420.7
crb_chan-eco,die_area_um2,24577.8
crb_chan-eco,excepted_endpoints,0
crb_chan-eco,exceptions,2
crb_chan-eco,hold_slack_ns,0.003253
crb_chan-eco,period_ns,1.25
crb_chan-eco,power_mw,25.128
crb_chan-eco,setup_slack_ns,0.016841
crb_chan-eco,synth_cells,45087
crb_chan-eco,timed_endpoints,50516
crb_chan-eco,wire_length_um,462704
crb_top,bench_alloc_per_kcycle,1000
crb_top,bench_chunk_move_cycles,128
crb_top,bench_hit_latency_cycles,4
crb_top,bench_hit_lookups_per_kcycle,1000
crb_top,cell_area_um2,8163.46
crb_top,core_area_um2,140833
crb_top,die_area_um2,141256
crb_top,excepted_endpoints,0
crb_top,exceptions,2
crb_top,hold_slack_ns,0.006959
crb_top,period_ns,1.25
crb_top,power_mw,142.757
crb_top,setup_slack_ns,0.008901
crb_top,synth_cells,40362
crb_top,timed_endpoints,61582
crb_top,wire_length_um,541229
crb_top-eco,bench_alloc_per_kcycle,1000
crb_top-eco,bench_chunk_move_cycles,128
crb_top-eco,bench_hit_latency_cycles,4
crb_top-eco,bench_hit_lookups_per_kcycle,1000
crb_top-eco,cell_area_um2,8163.46
crb_top-eco,core_area_um2,140833
crb_top-eco,die_area_um2,141256
crb_top-eco,excepted_endpoints,0
crb_top-eco,exceptions,2
crb_top-eco,hold_slack_ns,0.007162
crb_top-eco,period_ns,1.25
crb_top-eco,power_mw,143.152
crb_top-eco,setup_slack_ns,0.041542
crb_top-eco,synth_cells,40362
crb_top-eco,timed_endpoints,61582
crb_top-eco,wire_length_um,541229
