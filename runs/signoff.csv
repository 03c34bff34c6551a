name,figure,value
dpd_actuator,bench_samples_per_cycle,8
dpd_actuator,bench_steady_end_ns,9394.1
dpd_actuator,bench_steady_start_ns,2225.2
dpd_actuator,cell_area_um2,2726.62
dpd_actuator,core_area_um2,54888.5
dpd_actuator,die_area_um2,76241.4
dpd_actuator,excepted_endpoints,325
dpd_actuator,exceptions,17
dpd_actuator,hold_slack_ns,0.012819
dpd_actuator,max_delays_ns,10.8888
dpd_actuator,period_ns,0.8888
dpd_actuator,power_mw,101.786
dpd_actuator,setup_slack_ns,0.140547
dpd_actuator,synth_cells,6640
dpd_actuator,throughput_gsps,9.0009
dpd_actuator,timed_endpoints,18928
dpd_actuator,wire_length_um,455391
dpd_actuator_1200,bench_samples_per_cycle,8
dpd_actuator_1200,bench_steady_end_ns,8938.1
dpd_actuator_1200,bench_steady_start_ns,2220.8
dpd_actuator_1200,cell_area_um2,2741.35
dpd_actuator_1200,core_area_um2,54888.5
dpd_actuator_1200,die_area_um2,76241.4
dpd_actuator_1200,excepted_endpoints,325
dpd_actuator_1200,exceptions,17
dpd_actuator_1200,hold_slack_ns,0.011462
dpd_actuator_1200,max_delays_ns,10.8333
dpd_actuator_1200,period_ns,0.8333
dpd_actuator_1200,power_mw,107.173
dpd_actuator_1200,setup_slack_ns,0.035122
dpd_actuator_1200,synth_cells,6682
dpd_actuator_1200,throughput_gsps,9.60038
dpd_actuator_1200,timed_endpoints,18870
dpd_actuator_1200,wire_length_um,465166
dpd_actuator_4k,bench_samples_per_cycle,8
dpd_actuator_4k,bench_steady_end_ns,9394.1
dpd_actuator_4k,bench_steady_start_ns,2225.2
dpd_actuator_4k,cell_area_um2,2978.72
dpd_actuator_4k,core_area_um2,84084.7
dpd_actuator_4k,die_area_um2,86854.7
dpd_actuator_4k,excepted_endpoints,325
dpd_actuator_4k,exceptions,17
dpd_actuator_4k,hold_slack_ns,0.010948
dpd_actuator_4k,max_delays_ns,10.8888
dpd_actuator_4k,period_ns,0.8888
dpd_actuator_4k,power_mw,114.995
dpd_actuator_4k,setup_slack_ns,0.024119
dpd_actuator_4k,synth_cells,7710
dpd_actuator_4k,throughput_gsps,9.0009
dpd_actuator_4k,timed_endpoints,21472
dpd_actuator_4k,wire_length_um,530781
dpd_actuator_eco,bench_samples_per_cycle,8
dpd_actuator_eco,bench_steady_end_ns,9394.1
dpd_actuator_eco,bench_steady_start_ns,2225.2
dpd_actuator_eco,cell_area_um2,2726.62
dpd_actuator_eco,core_area_um2,54888.5
dpd_actuator_eco,die_area_um2,76241.4
dpd_actuator_eco,excepted_endpoints,325
dpd_actuator_eco,exceptions,17
dpd_actuator_eco,hold_slack_ns,0.012819
dpd_actuator_eco,max_delays_ns,10.8888
dpd_actuator_eco,period_ns,0.8888
dpd_actuator_eco,power_mw,101.786
dpd_actuator_eco,setup_slack_ns,0.1404
dpd_actuator_eco,synth_cells,6688
dpd_actuator_eco,throughput_gsps,9.0009
dpd_actuator_eco,timed_endpoints,18928
dpd_actuator_eco,wire_length_um,455577
dpd_actuator_lp,bench_samples_per_cycle,8
dpd_actuator_lp,bench_steady_end_ns,9394.1
dpd_actuator_lp,bench_steady_start_ns,2225.2
dpd_actuator_lp,cell_area_um2,2584.33
dpd_actuator_lp,core_area_um2,54888.5
dpd_actuator_lp,die_area_um2,76241.4
dpd_actuator_lp,excepted_endpoints,325
dpd_actuator_lp,exceptions,17
dpd_actuator_lp,hold_slack_ns,0.014387
dpd_actuator_lp,max_delays_ns,10.8888
dpd_actuator_lp,period_ns,0.8888
dpd_actuator_lp,power_mw,93.3102
dpd_actuator_lp,setup_slack_ns,0.026649
dpd_actuator_lp,synth_cells,6686
dpd_actuator_lp,throughput_gsps,9.0009
dpd_actuator_lp,timed_endpoints,18928
dpd_actuator_lp,wire_length_um,453694
dpd_lane,bench_samples_per_cycle,8
dpd_lane,bench_steady_end_ns,9394.1
dpd_lane,bench_steady_start_ns,2225.2
dpd_lane,cell_area_um2,2449.92
dpd_lane,core_area_um2,3769.1
dpd_lane,die_area_um2,4039.48
dpd_lane,excepted_endpoints,0
dpd_lane,exceptions,2
dpd_lane,hold_slack_ns,0.008468
dpd_lane,period_ns,0.8888
dpd_lane,power_mw,8.85684
dpd_lane,setup_slack_ns,0.04799
dpd_lane,synth_cells,15538
dpd_lane,timed_endpoints,5362
dpd_lane,wire_length_um,92557.2
dpd_lane_1200,bench_samples_per_cycle,8
dpd_lane_1200,bench_steady_end_ns,8938.1
dpd_lane_1200,bench_steady_start_ns,2220.8
dpd_lane_1200,cell_area_um2,2458.41
dpd_lane_1200,core_area_um2,3769.1
dpd_lane_1200,die_area_um2,4039.48
dpd_lane_1200,excepted_endpoints,0
dpd_lane_1200,exceptions,2
dpd_lane_1200,hold_slack_ns,0.008501
dpd_lane_1200,period_ns,0.8333
dpd_lane_1200,power_mw,9.48299
dpd_lane_1200,setup_slack_ns,0.045844
dpd_lane_1200,synth_cells,15590
dpd_lane_1200,timed_endpoints,5362
dpd_lane_1200,wire_length_um,91932.7
dpd_lane_lp,bench_samples_per_cycle,8
dpd_lane_lp,bench_steady_end_ns,9394.1
dpd_lane_lp,bench_steady_start_ns,2225.2
dpd_lane_lp,cell_area_um2,2372.08
dpd_lane_lp,core_area_um2,3769.1
dpd_lane_lp,die_area_um2,4039.48
dpd_lane_lp,excepted_endpoints,0
dpd_lane_lp,exceptions,2
dpd_lane_lp,hold_slack_ns,0.009365
dpd_lane_lp,period_ns,0.8888
dpd_lane_lp,power_mw,7.96756
dpd_lane_lp,setup_slack_ns,0.025844
dpd_lane_lp,synth_cells,15538
dpd_lane_lp,timed_endpoints,5362
dpd_lane_lp,wire_length_um,91641.9
