name,figure,value
ipe,bench_changed_share,0.3
ipe,bench_fanout_per_update,26.13
ipe,bench_idle_latency_cycles,13
ipe,bench_implied_in_changes_per_update,0.49
ipe,bench_update_interval_cycles,7.92
ipe,cell_area_um2,32962.1
ipe,core_area_um2,115726
ipe,die_area_um2,119439
ipe,excepted_endpoints,41973
ipe,exceptions,9
ipe,hold_slack_ns,0.006304
ipe,max_delays_ns,2.352
ipe,period_ns,1.176
ipe,power_mw,223.413
ipe,setup_slack_ns,-0.121667
ipe,synth_cells,161938
ipe,timed_endpoints,297744
ipe,wire_length_um,2.05871e+06
