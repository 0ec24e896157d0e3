name,figure,value
ipe,bench_idle_latency_cycles,13
ipe,cell_area_um2,32426.4
ipe,core_area_um2,115726
ipe,die_area_um2,119439
ipe,synth_cells,158993
ipe,wire_length_um,1.9667e+06
