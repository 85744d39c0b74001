name,figure,value
clic,bench_latency_cycles,71
clic,bench_symbol_cycles,24576
clic,cell_area_um2,20102.5
clic,core_area_um2,56233.5
clic,die_area_um2,58360.1
clic,die_aspect,1.60068
clic,excepted_endpoints,284
clic,exceptions,8
clic,hold_slack_ns,-0.025441
clic,latency_spread_cycles,0
clic,max_delays_ns,1
clic,period_ns,1
clic,power_mw,84.7126
clic,setup_slack_ns,-0.025184
clic,synth_cells,132549
clic,timed_endpoints,63255
clic,wire_length_um,802258
