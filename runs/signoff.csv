name,figure,value
dmap,bench_cycles,20118
dmap,bench_load_cycles,20000
dmap,bench_re_layer_rate_mps,3836
dmap,cell_area_um2,13663.8
dmap,core_area_um2,33561.3
dmap,die_area_um2,34537.5
dmap,excepted_endpoints,24
dmap,exceptions,6
dmap,hold_slack_ns,0.002392
dmap,max_delays_ns,11
dmap,period_ns,1
dmap,power_mw,74.2537
dmap,setup_slack_ns,0.012186
dmap,synth_cells,98636
dmap,timed_endpoints,42760
dmap,wire_length_um,582065
