name,figure,value
qrd_engine,bench_bist_cycles,5138
qrd_engine,bench_mvectors_per_s,175.07
qrd_engine,bench_natural_cycles_per_vector,45
qrd_engine,cell_area_um2,4579.71
qrd_engine,core_area_um2,12812.6
qrd_engine,die_area_um2,12812.6
qrd_engine,excepted_endpoints,0
qrd_engine,exceptions,7
qrd_engine,hold_slack_ns,0.0093
qrd_engine,period_ns,1
qrd_engine,power_mw,16.96
qrd_engine,setup_slack_ns,0.03497
qrd_engine,synth_cells,26049
qrd_engine,timed_endpoints,43431
qrd_engine,wire_length_um,172180
