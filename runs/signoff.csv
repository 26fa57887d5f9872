name,figure,value
qrd,bench_bist_cycles,5138
qrd,bench_mvectors_per_s,175.07
qrd,bench_natural_cycles_per_vector,45
qrd,cell_area_um2,5932.09
qrd,core_area_um2,328800
qrd,die_area_um2,384308
qrd,excepted_endpoints,672
qrd,exceptions,18
qrd,hold_slack_ns,0.00501
qrd,max_delays_ns,16
qrd,period_ns,1
qrd,power_mw,146.002
qrd,setup_slack_ns,0.035184
qrd,synth_cells,22521
qrd,timed_endpoints,51804
qrd,wire_length_um,1.26374e+06
qrd_engine,bench_bist_cycles,5138
qrd_engine,bench_mvectors_per_s,175.07
qrd_engine,bench_natural_cycles_per_vector,45
qrd_engine,cell_area_um2,4675.46
qrd_engine,core_area_um2,12883.9
qrd_engine,die_area_um2,12883.9
qrd_engine,excepted_endpoints,0
qrd_engine,exceptions,6
qrd_engine,hold_slack_ns,0.01012
qrd_engine,period_ns,1
qrd_engine,power_mw,16.9935
qrd_engine,setup_slack_ns,0.067394
qrd_engine,synth_cells,26227
qrd_engine,timed_endpoints,43431
qrd_engine,wire_length_um,172260
