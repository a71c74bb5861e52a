name,figure,value
crb_chan,bench_alloc_per_kcycle,1000
crb_chan,bench_chunk_move_cycles,128
crb_chan,bench_hit_latency_cycles,4
crb_chan,bench_hit_lookups_per_kcycle,1000
crb_chan,cell_area_um2,8191.07
crb_chan,core_area_um2,22438.8
crb_chan,die_area_um2,22589.5
crb_chan,excepted_endpoints,0
crb_chan,exceptions,2
crb_chan,hold_slack_ns,0.005145
crb_chan,period_ns,1.25
crb_chan,power_mw,24.8509
crb_chan,setup_slack_ns,0.007641
crb_chan,synth_cells,44345
crb_chan,timed_endpoints,45328
crb_chan,wire_length_um,473730
crb_chan-eco,bench_alloc_per_kcycle,1000
crb_chan-eco,bench_chunk_move_cycles,128
crb_chan-eco,bench_hit_latency_cycles,4
crb_chan-eco,bench_hit_lookups_per_kcycle,1000
crb_chan-eco,cell_area_um2,8194.03
crb_chan-eco,core_area_um2,22438.8
crb_chan-eco,die_area_um2,22589.5
crb_chan-eco,excepted_endpoints,0
crb_chan-eco,exceptions,2
crb_chan-eco,hold_slack_ns,0.005391
crb_chan-eco,period_ns,1.25
crb_chan-eco,power_mw,24.9339
crb_chan-eco,setup_slack_ns,0.013607
crb_chan-eco,synth_cells,44345
crb_chan-eco,timed_endpoints,45328
crb_chan-eco,wire_length_um,473775
crb_top,bench_alloc_per_kcycle,1000
crb_top,bench_chunk_move_cycles,128
crb_top,bench_hit_latency_cycles,4
crb_top,bench_hit_lookups_per_kcycle,1000
crb_top,cell_area_um2,7957.37
crb_top,core_area_um2,130285
crb_top,die_area_um2,130691
crb_top,excepted_endpoints,0
crb_top,exceptions,2
crb_top,hold_slack_ns,0.006999
crb_top,period_ns,1.25
crb_top,power_mw,141.865
crb_top,setup_slack_ns,0.029078
crb_top,synth_cells,39170
crb_top,timed_endpoints,58598
crb_top,wire_length_um,540065
crb_top-eco,bench_alloc_per_kcycle,1000
crb_top-eco,bench_chunk_move_cycles,128
crb_top-eco,bench_hit_latency_cycles,4
crb_top-eco,bench_hit_lookups_per_kcycle,1000
crb_top-eco,cell_area_um2,7957.68
crb_top-eco,core_area_um2,130285
crb_top-eco,die_area_um2,130691
crb_top-eco,excepted_endpoints,0
crb_top-eco,exceptions,2
crb_top-eco,hold_slack_ns,0.00671
crb_top-eco,period_ns,1.25
crb_top-eco,power_mw,142.32
crb_top-eco,setup_slack_ns,0.015925
crb_top-eco,synth_cells,39170
crb_top-eco,timed_endpoints,58600
crb_top-eco,wire_length_um,540025
