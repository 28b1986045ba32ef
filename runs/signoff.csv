name,figure,value
dmap,bench_cycles,20118
dmap,bench_load_cycles,20000
dmap,bench_re_layer_rate_mps,3836
dmap,cell_area_um2,14264.7
dmap,core_area_um2,33561.3
dmap,die_area_um2,34537.5
dmap,excepted_endpoints,24
dmap,exceptions,6
dmap,hold_slack_ns,-0.003666
dmap,max_delays_ns,11
dmap,period_ns,1
dmap,power_mw,74.7745
dmap,setup_slack_ns,0.010078
dmap,synth_cells,101355
dmap,timed_endpoints,46484
dmap,wire_length_um,611940
dmap_eco,bench_cycles,20118
dmap_eco,bench_load_cycles,20000
dmap_eco,bench_re_layer_rate_mps,3836
dmap_eco,cell_area_um2,14264.7
dmap_eco,core_area_um2,33561.3
dmap_eco,die_area_um2,34537.5
dmap_eco,excepted_endpoints,24
dmap_eco,exceptions,6
dmap_eco,hold_slack_ns,0.00332
dmap_eco,max_delays_ns,11
dmap_eco,period_ns,1
dmap_eco,power_mw,74.7751
dmap_eco,setup_slack_ns,0.010078
dmap_eco,synth_cells,101355
dmap_eco,timed_endpoints,46484
dmap_eco,wire_length_um,611965
