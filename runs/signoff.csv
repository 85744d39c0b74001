name,figure,value
clic,bench_latency_cycles,71
clic,bench_symbol_cycles,24576
clic,latency_spread_cycles,0
clic,synth_cells,132549
