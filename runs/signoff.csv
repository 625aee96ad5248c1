name,figure,value
nneq,bench_latency_cycles,14
nneq,bench_symbols_per_cycle,36
nneq,cell_area_um2,2363.39
nneq,core_area_um2,63333.7
nneq,die_area_um2,63893.6
nneq,excepted_endpoints,812
nneq,exceptions,18
nneq,hold_slack_ns,0.006316
nneq,max_delays_ns,12.6776
nneq,period_ns,0.6776
nneq,power_mw,197.199
nneq,setup_slack_ns,0.014497
nneq,synth_cells,11195
nneq,timed_endpoints,15644
nneq,wire_length_um,199603
nneq_112g,bench_latency_cycles,14
nneq_112g,bench_symbols_per_cycle,36
nneq_112g,cell_area_um2,2356.23
nneq_112g,core_area_um2,63333.7
nneq_112g,die_area_um2,63893.6
nneq_112g,excepted_endpoints,812
nneq_112g,exceptions,18
nneq_112g,hold_slack_ns,0.004366
nneq_112g,max_delays_ns,12.64
nneq_112g,period_ns,0.64
nneq_112g,power_mw,198.449
nneq_112g,setup_slack_ns,0.00193
nneq_112g,synth_cells,11154
nneq_112g,timed_endpoints,15644
nneq_112g,wire_length_um,201464
nneq_tile,bench_latency_cycles,14
nneq_tile,bench_symbols_per_cycle,36
nneq_tile,cell_area_um2,3355.95
nneq_tile,core_area_um2,4550.3
nneq_tile,die_area_um2,4704.97
nneq_tile,excepted_endpoints,0
nneq_tile,exceptions,2
nneq_tile,hold_slack_ns,0.003749
nneq_tile,period_ns,0.6776
nneq_tile,power_mw,15.3122
nneq_tile,setup_slack_ns,0.013221
nneq_tile,synth_cells,20904
nneq_tile,timed_endpoints,12360
nneq_tile,wire_length_um,110154
nneq_tile_112g,bench_latency_cycles,14
nneq_tile_112g,bench_symbols_per_cycle,36
nneq_tile_112g,cell_area_um2,3207.96
nneq_tile_112g,core_area_um2,4550.3
nneq_tile_112g,die_area_um2,4704.97
nneq_tile_112g,excepted_endpoints,0
nneq_tile_112g,exceptions,2
nneq_tile_112g,hold_slack_ns,0.003595
nneq_tile_112g,period_ns,0.64
nneq_tile_112g,power_mw,15.3514
nneq_tile_112g,setup_slack_ns,0.0069
nneq_tile_112g,synth_cells,20276
nneq_tile_112g,timed_endpoints,12360
nneq_tile_112g,wire_length_um,104472
