name,figure,value
ipe,bench_idle_latency_cycles,13
ipe,synth_cells,158993
