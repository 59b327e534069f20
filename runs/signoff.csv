name,figure,value
clone_engine,bench_extent_cycles,2.62
clone_engine,bench_line_update_cycles,1
clone_engine,bench_miss_extent_cycles,38.5
clone_engine,cell_area_um2,27380.7
clone_engine,core_area_um2,72775.7
clone_engine,die_area_um2,75173.1
clone_engine,excepted_endpoints,40188
clone_engine,exceptions,16
clone_engine,hold_slack_ns,0.008343
clone_engine,max_delays_ns,16.176
clone_engine,period_ns,1.176
clone_engine,power_mw,122.805
clone_engine,setup_slack_ns,0.040311
clone_engine,synth_cells,145935
clone_engine,timed_endpoints,190916
clone_engine,wire_length_um,1.38588e+06
clone_engine_880,bench_extent_cycles,2.62
clone_engine_880,bench_line_update_cycles,1
clone_engine_880,bench_miss_extent_cycles,38.5
clone_engine_880,cell_area_um2,27380.7
clone_engine_880,core_area_um2,72775.7
clone_engine_880,die_area_um2,75173.1
clone_engine_880,excepted_endpoints,40188
clone_engine_880,exceptions,16
clone_engine_880,hold_slack_ns,0.011066
clone_engine_880,max_delays_ns,16.136
clone_engine_880,period_ns,1.136
clone_engine_880,power_mw,124.673
clone_engine_880,setup_slack_ns,0.005768
clone_engine_880,synth_cells,145935
clone_engine_880,timed_endpoints,190916
clone_engine_880,wire_length_um,1.38588e+06
