name,figure,value
nneq,bench_latency_cycles,14
nneq,bench_symbols_per_cycle,36
nneq,cell_area_um2,1629.37
nneq,core_area_um2,63333.7
nneq,die_area_um2,63893.6
nneq,excepted_endpoints,812
nneq,exceptions,18
nneq,hold_slack_ns,0.00544
nneq,max_delays_ns,12.6776
nneq,period_ns,0.6776
nneq,power_mw,206.99
nneq,setup_slack_ns,0.021847
nneq,synth_cells,7522
nneq,timed_endpoints,12088
nneq,wire_length_um,168045
nneq_112g,bench_latency_cycles,14
nneq_112g,bench_symbols_per_cycle,36
nneq_112g,cell_area_um2,1716.21
nneq_112g,core_area_um2,63333.7
nneq_112g,die_area_um2,63893.6
nneq_112g,excepted_endpoints,812
nneq_112g,exceptions,18
nneq_112g,hold_slack_ns,0.006756
nneq_112g,max_delays_ns,12.64
nneq_112g,period_ns,0.64
nneq_112g,power_mw,210.527
nneq_112g,setup_slack_ns,0.011136
nneq_112g,synth_cells,7587
nneq_112g,timed_endpoints,12088
nneq_112g,wire_length_um,168586
nneq_tile,bench_latency_cycles,14
nneq_tile,bench_symbols_per_cycle,36
nneq_tile,cell_area_um2,3392.21
nneq_tile,core_area_um2,4550.3
nneq_tile,die_area_um2,4704.97
nneq_tile,excepted_endpoints,0
nneq_tile,exceptions,2
nneq_tile,hold_slack_ns,0.004703
nneq_tile,period_ns,0.6776
nneq_tile,power_mw,16.1081
nneq_tile,setup_slack_ns,0.015158
nneq_tile,synth_cells,20751
nneq_tile,timed_endpoints,12310
nneq_tile,wire_length_um,109133
nneq_tile_112g,bench_latency_cycles,14
nneq_tile_112g,bench_symbols_per_cycle,36
nneq_tile_112g,cell_area_um2,3220.49
nneq_tile_112g,core_area_um2,4550.3
nneq_tile_112g,die_area_um2,4704.97
nneq_tile_112g,excepted_endpoints,0
nneq_tile_112g,exceptions,2
nneq_tile_112g,hold_slack_ns,0.004914
nneq_tile_112g,period_ns,0.64
nneq_tile_112g,power_mw,16.2844
nneq_tile_112g,setup_slack_ns,0.006394
nneq_tile_112g,synth_cells,20127
nneq_tile_112g,timed_endpoints,12310
nneq_tile_112g,wire_length_um,105732
