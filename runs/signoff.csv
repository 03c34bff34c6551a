name,figure,value
dpd_lane,bench_samples_per_cycle,8
dpd_lane,bench_steady_end_ns,9394.1
dpd_lane,bench_steady_start_ns,2225.2
dpd_lane,cell_area_um2,2437.16
dpd_lane,core_area_um2,3771.82
dpd_lane,die_area_um2,4042.3
dpd_lane,excepted_endpoints,0
dpd_lane,exceptions,2
dpd_lane,hold_slack_ns,0.007562
dpd_lane,period_ns,0.8888
dpd_lane,power_mw,10.3505
dpd_lane,setup_slack_ns,0.036197
dpd_lane,synth_cells,15538
dpd_lane,timed_endpoints,5362
dpd_lane,wire_length_um,90996
