name,figure,value
trg_lane,bench_samples_per_cycle,16
trg_lane,bench_trigger_latency_cycles,23
trg_lane,bench_uis_per_cycle,8
trg_lane,cell_area_um2,6573.96
trg_lane,core_area_um2,11263.4
trg_lane,die_area_um2,11518.4
trg_lane,excepted_endpoints,394
trg_lane,exceptions,12
trg_lane,hold_slack_ns,0.007238
trg_lane,max_delays_ns,1
trg_lane,period_ns,1
trg_lane,power_mw,11.292
trg_lane,setup_slack_ns,0.048278
trg_lane,synth_cells,37636
trg_lane,timed_endpoints,33192
trg_lane,wire_length_um,223028
trg_lane_1g1,bench_samples_per_cycle,16
trg_lane_1g1,bench_trigger_latency_cycles,23
trg_lane_1g1,bench_uis_per_cycle,8
trg_lane_1g1,cell_area_um2,6573.96
trg_lane_1g1,core_area_um2,11263.4
trg_lane_1g1,die_area_um2,11518.4
trg_lane_1g1,excepted_endpoints,394
trg_lane_1g1,exceptions,12
trg_lane_1g1,hold_slack_ns,0.007238
trg_lane_1g1,max_delays_ns,0.909
trg_lane_1g1,period_ns,0.909
trg_lane_1g1,power_mw,12.0571
trg_lane_1g1,setup_slack_ns,0.038558
trg_lane_1g1,synth_cells,37636
trg_lane_1g1,timed_endpoints,33192
trg_lane_1g1,wire_length_um,223028
trg_top,bench_samples_per_cycle,16
trg_top,bench_trigger_latency_cycles,23
trg_top,bench_uis_per_cycle,8
trg_top,cell_area_um2,1390.71
trg_top,core_area_um2,15867.7
trg_top,die_area_um2,68648.7
trg_top,excepted_endpoints,164
trg_top,exceptions,10
trg_top,hold_slack_ns,0.00914
trg_top,max_delays_ns,1
trg_top,period_ns,1
trg_top,power_mw,98.1094
trg_top,setup_slack_ns,0.136411
trg_top,synth_cells,6141
trg_top,timed_endpoints,11988
trg_top,wire_length_um,217058
trg_top_1g1,bench_samples_per_cycle,16
trg_top_1g1,bench_trigger_latency_cycles,23
trg_top_1g1,bench_uis_per_cycle,8
trg_top_1g1,cell_area_um2,1390.71
trg_top_1g1,core_area_um2,15867.7
trg_top_1g1,die_area_um2,68648.7
trg_top_1g1,excepted_endpoints,164
trg_top_1g1,exceptions,10
trg_top_1g1,hold_slack_ns,0.00914
trg_top_1g1,max_delays_ns,0.909
trg_top_1g1,period_ns,0.909
trg_top_1g1,power_mw,106.401
trg_top_1g1,setup_slack_ns,0.045411
trg_top_1g1,synth_cells,6141
trg_top_1g1,timed_endpoints,11988
trg_top_1g1,wire_length_um,217058
