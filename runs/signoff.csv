name,figure,value
sdm_tile,bench_candidates_per_cycle,12
sdm_tile,bench_latency_max_cycles,22
sdm_tile,bench_latency_min_cycles,22
sdm_tile,bench_stream_end_ns,21730.7
sdm_tile,bench_stream_start_ns,19954.5
sdm_tile,bench_symbols_per_kcycle,4000
sdm_tile,cell_area_um2,1954.41
sdm_tile,core_area_um2,3153.95
sdm_tile,die_area_um2,3401.22
sdm_tile,excepted_endpoints,0
sdm_tile,exceptions,1
sdm_tile,hold_slack_ns,0.008953
sdm_tile,period_ns,0.889
sdm_tile,power_mw,7.98573
sdm_tile,setup_slack_ns,0.029688
sdm_tile,synth_cells,13917
sdm_tile,timed_endpoints,6794
sdm_tile,wire_length_um,62254.5
sdm_top,bench_candidates_per_cycle,12
sdm_top,bench_latency_max_cycles,22
sdm_top,bench_latency_min_cycles,22
sdm_top,bench_stream_end_ns,21730.7
sdm_top,bench_stream_start_ns,19954.5
sdm_top,bench_symbols_per_kcycle,4000
sdm_top,cell_area_um2,4843.68
sdm_top,core_area_um2,91968.3
sdm_top,die_area_um2,94618.4
sdm_top,excepted_endpoints,4
sdm_top,exceptions,6
sdm_top,hold_slack_ns,0.013178
sdm_top,latency_spread_cycles,0
sdm_top,max_delays_ns,0.889
sdm_top,period_ns,0.889
sdm_top,power_mw,166.764
sdm_top,setup_slack_ns,0.029941
sdm_top,synth_cells,27142
sdm_top,throughput_shortfall_per_kcycle,0
sdm_top,timed_endpoints,29542
sdm_top,wire_length_um,636155
