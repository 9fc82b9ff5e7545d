name,figure,value
bf_partition,bench_cycles,92063
bf_partition,bench_focal_points_per_interval,1920
bf_partition,bench_lane_issue_pct,68.27
bf_partition,bench_lanes,3
bf_partition,bench_steady_end_ns,610489
bf_partition,bench_steady_start_ns,210409
bf_partition,cell_area_um2,780653
bf_partition,core_area_um2,1.57871e+06
bf_partition,die_area_um2,1.598e+06
bf_partition,excepted_endpoints,32
bf_partition,exceptions,8
bf_partition,hold_slack_ns,0.05939
bf_partition,multicycles,3
bf_partition,period_ns,6.667
bf_partition,power_mw,74.0046
bf_partition,setup_slack_ns,0.120845
bf_partition,synth_cells,29644
bf_partition,timed_endpoints,69444
bf_partition,wire_length_um,2.92584e+06
bf_partition-density,bench_cycles,92063
bf_partition-density,bench_focal_points_per_interval,1920
bf_partition-density,bench_lane_issue_pct,68.27
bf_partition-density,bench_lanes,3
bf_partition-density,bench_steady_end_ns,610489
bf_partition-density,bench_steady_start_ns,210409
bf_partition-density,cell_area_um2,780653
bf_partition-density,core_area_um2,1.57871e+06
bf_partition-density,die_area_um2,1.598e+06
bf_partition-density,excepted_endpoints,32
bf_partition-density,exceptions,8
bf_partition-density,hold_slack_ns,0.05939
bf_partition-density,multicycles,3
bf_partition-density,period_ns,6.667
bf_partition-density,power_mw,74.0046
bf_partition-density,setup_slack_ns,0.120845
bf_partition-density,synth_cells,29644
bf_partition-density,timed_endpoints,69444
bf_partition-density,wire_length_um,2.92584e+06
bf_partition-shift,bench_cycles,92063
bf_partition-shift,bench_focal_points_per_interval,1920
bf_partition-shift,bench_lane_issue_pct,68.27
bf_partition-shift,bench_lanes,3
bf_partition-shift,bench_steady_end_ns,610489
bf_partition-shift,bench_steady_start_ns,210409
bf_partition-shift,cell_area_um2,780653
bf_partition-shift,core_area_um2,1.57871e+06
bf_partition-shift,die_area_um2,1.598e+06
bf_partition-shift,excepted_endpoints,32
bf_partition-shift,exceptions,8
bf_partition-shift,hold_slack_ns,0.05939
bf_partition-shift,multicycles,3
bf_partition-shift,period_ns,6.667
bf_partition-shift,power_mw,16.3609
bf_partition-shift,setup_slack_ns,0.120845
bf_partition-shift,synth_cells,29644
bf_partition-shift,timed_endpoints,69444
bf_partition-shift,wire_length_um,2.92584e+06
malatyar_bf,bench_cycles,92063
malatyar_bf,bench_focal_points_per_interval,1920
malatyar_bf,bench_lane_issue_pct,68.27
malatyar_bf,bench_lanes,3
malatyar_bf,bench_steady_end_ns,610489
malatyar_bf,bench_steady_start_ns,210409
malatyar_bf,cell_area_um2,592093
malatyar_bf,core_area_um2,7.36844e+06
malatyar_bf,die_area_um2,7.60266e+06
malatyar_bf,die_aspect,1.6205
malatyar_bf,excepted_endpoints,19384
malatyar_bf,exceptions,20
malatyar_bf,focal_points_per_lane,640
malatyar_bf,hold_slack_ns,0.072392
malatyar_bf,max_delays_ns,40.001
malatyar_bf,multicycles,3
malatyar_bf,period_ns,6.667
malatyar_bf,power_mw,351.889
malatyar_bf,setup_slack_ns,0.081656
malatyar_bf,synth_cells,23356
malatyar_bf,timed_endpoints,49102
malatyar_bf,wire_length_um,2.93497e+06
malatyar_bf-density,bench_cycles,92063
malatyar_bf-density,bench_focal_points_per_interval,1920
malatyar_bf-density,bench_lane_issue_pct,68.27
malatyar_bf-density,bench_lanes,3
malatyar_bf-density,bench_steady_end_ns,610489
malatyar_bf-density,bench_steady_start_ns,210409
malatyar_bf-density,cell_area_um2,592093
malatyar_bf-density,core_area_um2,7.36844e+06
malatyar_bf-density,die_area_um2,7.60266e+06
malatyar_bf-density,die_aspect,1.6205
malatyar_bf-density,excepted_endpoints,19384
malatyar_bf-density,exceptions,20
malatyar_bf-density,focal_points_per_lane,640
malatyar_bf-density,hold_slack_ns,0.072392
malatyar_bf-density,max_delays_ns,40.001
malatyar_bf-density,multicycles,3
malatyar_bf-density,period_ns,6.667
malatyar_bf-density,power_mw,351.889
malatyar_bf-density,setup_slack_ns,0.081656
malatyar_bf-density,synth_cells,23356
malatyar_bf-density,timed_endpoints,49102
malatyar_bf-density,wire_length_um,2.93497e+06
malatyar_bf-shift,bench_cycles,92063
malatyar_bf-shift,bench_focal_points_per_interval,1920
malatyar_bf-shift,bench_lane_issue_pct,68.27
malatyar_bf-shift,bench_lanes,3
malatyar_bf-shift,bench_steady_end_ns,610489
malatyar_bf-shift,bench_steady_start_ns,210409
malatyar_bf-shift,cell_area_um2,592093
malatyar_bf-shift,core_area_um2,7.36844e+06
malatyar_bf-shift,die_area_um2,7.60266e+06
malatyar_bf-shift,die_aspect,1.6205
malatyar_bf-shift,excepted_endpoints,19384
malatyar_bf-shift,exceptions,20
malatyar_bf-shift,focal_points_per_lane,640
malatyar_bf-shift,hold_slack_ns,0.072392
malatyar_bf-shift,max_delays_ns,40.001
malatyar_bf-shift,multicycles,3
malatyar_bf-shift,period_ns,6.667
malatyar_bf-shift,power_mw,74.9087
malatyar_bf-shift,setup_slack_ns,0.081656
malatyar_bf-shift,synth_cells,23356
malatyar_bf-shift,timed_endpoints,49102
malatyar_bf-shift,wire_length_um,2.93497e+06
