name,figure,value
ipe,bench_idle_latency_cycles,13
ipe,cell_area_um2,31180.8
ipe,core_area_um2,115726
ipe,die_area_um2,119439
ipe,excepted_endpoints,0
ipe,exceptions,6
ipe,hold_slack_ns,-0.000492
ipe,period_ns,1.176
ipe,setup_slack_ns,-0.083117
ipe,synth_cells,158993
ipe,timed_endpoints,245913
ipe,wire_length_um,1.9754e+06
