name,figure,value
dpd_estimator,bench_cg_iteration_cycles,1541
dpd_estimator,bench_gram_cycles_per_sample,684
dpd_estimator,bench_lanes,3
dpd_estimator,bench_passthrough_cycles,4
dpd_estimator,cell_area_um2,20508.9
dpd_estimator,cg_cycles_over_products,175.667
dpd_estimator,core_area_um2,59847.7
dpd_estimator,die_area_um2,62023.5
dpd_estimator,excepted_endpoints,1812
dpd_estimator,exceptions,28
dpd_estimator,gram_lane_cycles_per_sample,2052
dpd_estimator,hold_slack_ns,0.01133
dpd_estimator,max_delays_ns,0.851
dpd_estimator,period_ns,0.851
dpd_estimator,power_mw,173.802
dpd_estimator,setup_slack_ns,0.029092
dpd_estimator,synth_cells,109532
dpd_estimator,timed_endpoints,158187
dpd_estimator,wire_length_um,1.25321e+06
