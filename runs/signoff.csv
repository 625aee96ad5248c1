name,figure,value
nneq,bench_latency_cycles,14
nneq,bench_symbols_per_cycle,36
nneq,cell_area_um2,1661.3
nneq,core_area_um2,71853.5
nneq,die_area_um2,72449.9
nneq,excepted_endpoints,812
nneq,exceptions,18
nneq,hold_slack_ns,0.005172
nneq,max_delays_ns,12.6776
nneq,period_ns,0.6776
nneq,power_mw,239.738
nneq,setup_slack_ns,0.024495
nneq,synth_cells,7522
nneq,timed_endpoints,12088
nneq,wire_length_um,178668
nneq_tile,bench_latency_cycles,14
nneq_tile,bench_symbols_per_cycle,36
nneq_tile,cell_area_um2,3939.27
nneq_tile,core_area_um2,5227.37
nneq_tile,die_area_um2,5392.94
nneq_tile,excepted_endpoints,0
nneq_tile,exceptions,2
nneq_tile,hold_slack_ns,0.008417
nneq_tile,period_ns,0.6776
nneq_tile,power_mw,18.8154
nneq_tile,setup_slack_ns,0.013023
nneq_tile,synth_cells,23569
nneq_tile,timed_endpoints,16078
nneq_tile,wire_length_um,111487
