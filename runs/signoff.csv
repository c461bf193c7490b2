name,figure,value
aoa_estimator,bench_cycles_per_detection,6718
aoa_estimator,bench_idle_end_ns,75662
aoa_estimator,bench_idle_start_ns,73663
aoa_estimator,bench_load_end_ns,73444
aoa_estimator,bench_load_start_ns,17481
aoa_estimator,cell_area_um2,5285.25
aoa_estimator,core_area_um2,11101.5
aoa_estimator,die_area_um2,84452.6
aoa_estimator,excepted_endpoints,1048
aoa_estimator,exceptions,8
aoa_estimator,hold_slack_ns,0.005396
aoa_estimator,max_delays_ns,0.833
aoa_estimator,period_ns,0.833
aoa_estimator,power_mw,310.025
aoa_estimator,setup_slack_ns,0.030742
aoa_estimator,synth_cells,26378
aoa_estimator,timed_endpoints,33576
aoa_estimator,wire_length_um,341325
eco1,bench_cycles_per_detection,7866
eco1,bench_idle_end_ns,87091
eco1,bench_idle_start_ns,85092
eco1,bench_load_end_ns,84919
eco1,bench_load_start_ns,19393
eco1,cell_area_um2,5314.56
eco1,core_area_um2,11101.5
eco1,die_area_um2,84452.6
eco1,eco_cells_added_or_moved,311
eco1,excepted_endpoints,1048
eco1,exceptions,8
eco1,hold_slack_ns,0.005405
eco1,max_delays_ns,0.833
eco1,period_ns,0.833
eco1,power_mw,309.946
eco1,setup_slack_ns,0.035871
eco1,synth_cells,26900
eco1,timed_endpoints,33612
eco1,wire_length_um,350208
eco2,bench_cycles_per_detection,7866
eco2,bench_idle_end_ns,87091
eco2,bench_idle_start_ns,85092
eco2,bench_load_end_ns,84919
eco2,bench_load_start_ns,19393
eco2,cell_area_um2,5326.34
eco2,core_area_um2,11101.5
eco2,die_area_um2,84452.6
eco2,eco_cells_added_or_moved,117
eco2,excepted_endpoints,1048
eco2,exceptions,8
eco2,hold_slack_ns,0.005547
eco2,max_delays_ns,0.833
eco2,period_ns,0.833
eco2,power_mw,309.352
eco2,setup_slack_ns,0.031559
eco2,synth_cells,26922
eco2,timed_endpoints,33612
eco2,wire_length_um,351702
eco2_lane,bench_cycles_per_detection,7866
eco2_lane,bench_idle_end_ns,87091
eco2_lane,bench_idle_start_ns,85092
eco2_lane,bench_load_end_ns,84919
eco2_lane,bench_load_start_ns,19393
eco2_lane,cell_area_um2,3438.02
eco2_lane,core_area_um2,11190.4
eco2_lane,die_area_um2,11652.1
eco2_lane,eco_cells_added_or_moved,41
eco2_lane,excepted_endpoints,0
eco2_lane,exceptions,2
eco2_lane,hold_slack_ns,0.006723
eco2_lane,period_ns,0.833
eco2_lane,power_mw,50.5017
eco2_lane,setup_slack_ns,0.036472
eco2_lane,synth_cells,20935
eco2_lane,timed_endpoints,13554
eco2_lane,wire_length_um,124594
lane,bench_cycles_per_detection,6718
lane,bench_idle_end_ns,75662
lane,bench_idle_start_ns,73663
lane,bench_load_end_ns,73444
lane,bench_load_start_ns,17481
lane,cell_area_um2,3434.35
lane,core_area_um2,11190.4
lane,die_area_um2,11652.1
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.006835
lane,period_ns,0.833
lane,power_mw,50.601
lane,setup_slack_ns,0.03157
lane,synth_cells,20968
lane,timed_endpoints,13536
lane,wire_length_um,123018
