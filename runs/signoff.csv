name,figure,value
qrd,bench_bist_cycles,5138
qrd,bench_mvectors_per_s,175.07
qrd,bench_natural_cycles_per_vector,45
qrd,cell_area_um2,5965.96
qrd,core_area_um2,328800
qrd,die_area_um2,384308
qrd,excepted_endpoints,672
qrd,exceptions,19
qrd,hold_slack_ns,0.005164
qrd,max_delays_ns,16
qrd,period_ns,1
qrd,power_mw,145.77
qrd,setup_slack_ns,0.040039
qrd,synth_cells,22326
qrd,timed_endpoints,51518
qrd,wire_length_um,1.25466e+06
qrd_eco,bench_bist_cycles,5138
qrd_eco,bench_mvectors_per_s,175.07
qrd_eco,bench_natural_cycles_per_vector,45
qrd_eco,cell_area_um2,5965.96
qrd_eco,core_area_um2,328800
qrd_eco,die_area_um2,384308
qrd_eco,excepted_endpoints,672
qrd_eco,exceptions,19
qrd_eco,hold_slack_ns,0.005164
qrd_eco,max_delays_ns,16
qrd_eco,period_ns,1
qrd_eco,power_mw,145.771
qrd_eco,rerouted_per_reconnected_net,1.01786
qrd_eco,setup_slack_ns,0.040039
qrd_eco,synth_cells,22409
qrd_eco,timed_endpoints,51525
qrd_eco,wire_length_um,1.25711e+06
qrd_engine,bench_bist_cycles,5138
qrd_engine,bench_mvectors_per_s,175.07
qrd_engine,bench_natural_cycles_per_vector,45
qrd_engine,cell_area_um2,4655.5
qrd_engine,core_area_um2,12883.9
qrd_engine,die_area_um2,12883.9
qrd_engine,excepted_endpoints,0
qrd_engine,exceptions,7
qrd_engine,hold_slack_ns,0.008769
qrd_engine,period_ns,1
qrd_engine,power_mw,16.9678
qrd_engine,setup_slack_ns,0.048563
qrd_engine,synth_cells,26232
qrd_engine,timed_endpoints,43431
qrd_engine,wire_length_um,172255
