name,figure,value
clic,bench_latency_cycles,71
clic,bench_symbol_cycles,24576
clic,cell_area_um2,19210
clic,core_area_um2,56217.3
clic,die_area_um2,58358.9
clic,die_aspect,1.60071
clic,excepted_endpoints,300
clic,exceptions,8
clic,hold_slack_ns,0.005684
clic,latency_spread_cycles,0
clic,max_delays_ns,1
clic,period_ns,1
clic,power_mw,82.4416
clic,setup_slack_ns,0.012713
clic,synth_cells,132779
clic,timed_endpoints,65215
clic,wire_length_um,706412
