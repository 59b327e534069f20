name,figure,value
clone_engine,bench_extent_cycles,2.62
clone_engine,bench_line_update_cycles,1
clone_engine,bench_miss_extent_cycles,38.5
clone_engine,cell_area_um2,27150.5
clone_engine,core_area_um2,72704.3
clone_engine,die_area_um2,75100.3
clone_engine,excepted_endpoints,1596
clone_engine,exceptions,16
clone_engine,hold_slack_ns,-0.029026
clone_engine,max_delays_ns,16.176
clone_engine,period_ns,1.176
clone_engine,power_mw,121.884
clone_engine,setup_slack_ns,-0.14193
clone_engine,synth_cells,144222
clone_engine,timed_endpoints,148430
clone_engine,wire_length_um,1.38711e+06
