name,figure,value
qrd,bench_bist_cycles,5138
qrd,bench_mvectors_per_s,175.07
qrd,bench_natural_cycles_per_vector,45
qrd,cell_area_um2,7754.48
qrd,core_area_um2,327093
qrd,die_area_um2,382312
qrd,excepted_endpoints,672
qrd,exceptions,19
qrd,hold_slack_ns,0.006062
qrd,max_delays_ns,16
qrd,period_ns,1
qrd,power_mw,146.309
qrd,setup_slack_ns,0.010645
qrd,synth_cells,22326
qrd,timed_endpoints,51518
qrd,wire_length_um,1.21945e+06
qrd_engine,bench_bist_cycles,5138
qrd_engine,bench_mvectors_per_s,175.07
qrd_engine,bench_natural_cycles_per_vector,45
qrd_engine,cell_area_um2,4582.26
qrd_engine,core_area_um2,12812.6
qrd_engine,die_area_um2,12812.6
qrd_engine,excepted_endpoints,0
qrd_engine,exceptions,7
qrd_engine,hold_slack_ns,0.008195
qrd_engine,period_ns,1
qrd_engine,power_mw,16.9645
qrd_engine,setup_slack_ns,0.039522
qrd_engine,synth_cells,26049
qrd_engine,timed_endpoints,43431
qrd_engine,wire_length_um,172326
