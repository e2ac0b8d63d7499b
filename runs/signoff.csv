name,figure,value
trg_lane,bench_samples_per_cycle,16
trg_lane,bench_trigger_latency_cycles,23
trg_lane,bench_uis_per_cycle,8
trg_lane,cell_area_um2,5470.58
trg_lane,core_area_um2,9474.08
trg_lane,die_area_um2,9707.95
trg_lane,excepted_endpoints,394
trg_lane,exceptions,12
trg_lane,hold_slack_ns,0.005923
trg_lane,max_delays_ns,1
trg_lane,period_ns,1
trg_lane,power_mw,9.89104
trg_lane,setup_slack_ns,0.048763
trg_lane,synth_cells,32593
trg_lane,timed_endpoints,26296
trg_lane,wire_length_um,198598
trg_lane_1g1,bench_samples_per_cycle,16
trg_lane_1g1,bench_trigger_latency_cycles,23
trg_lane_1g1,bench_uis_per_cycle,8
trg_lane_1g1,cell_area_um2,5470.58
trg_lane_1g1,core_area_um2,9474.08
trg_lane_1g1,die_area_um2,9707.95
trg_lane_1g1,excepted_endpoints,394
trg_lane_1g1,exceptions,12
trg_lane_1g1,hold_slack_ns,0.005923
trg_lane_1g1,max_delays_ns,0.909
trg_lane_1g1,period_ns,0.909
trg_lane_1g1,power_mw,10.5841
trg_lane_1g1,setup_slack_ns,0.034434
trg_lane_1g1,synth_cells,32593
trg_lane_1g1,timed_endpoints,26296
trg_lane_1g1,wire_length_um,198598
trg_top,bench_samples_per_cycle,16
trg_top,bench_trigger_latency_cycles,23
trg_top,bench_uis_per_cycle,8
trg_top,cell_area_um2,1468.79
trg_top,core_area_um2,14892.6
trg_top,die_area_um2,59880.6
trg_top,excepted_endpoints,164
trg_top,exceptions,10
trg_top,hold_slack_ns,0.011849
trg_top,max_delays_ns,1
trg_top,period_ns,1
trg_top,power_mw,92.6647
trg_top,setup_slack_ns,0.11605
trg_top,synth_cells,6139
trg_top,timed_endpoints,11988
trg_top,wire_length_um,211580
trg_top_1g1,bench_samples_per_cycle,16
trg_top_1g1,bench_trigger_latency_cycles,23
trg_top_1g1,bench_uis_per_cycle,8
trg_top_1g1,cell_area_um2,1468.79
trg_top_1g1,core_area_um2,14892.6
trg_top_1g1,die_area_um2,59880.6
trg_top_1g1,excepted_endpoints,164
trg_top_1g1,exceptions,10
trg_top_1g1,hold_slack_ns,0.011849
trg_top_1g1,max_delays_ns,0.909
trg_top_1g1,period_ns,0.909
trg_top_1g1,power_mw,100.675
trg_top_1g1,setup_slack_ns,0.02505
trg_top_1g1,synth_cells,6139
trg_top_1g1,timed_endpoints,11988
trg_top_1g1,wire_length_um,211580
