name,figure,value
trg_lane,bench_samples_per_cycle,16
trg_lane,bench_trigger_latency_cycles,23
trg_lane,bench_uis_per_cycle,8
trg_lane,cell_area_um2,6393.11
trg_lane,core_area_um2,11263.4
trg_lane,die_area_um2,11518.4
trg_lane,excepted_endpoints,384
trg_lane,exceptions,12
trg_lane,hold_slack_ns,0.006782
trg_lane,max_delays_ns,1
trg_lane,period_ns,1
trg_lane,power_mw,15.0645
trg_lane,setup_slack_ns,0.037379
trg_lane,synth_cells,37461
trg_lane,timed_endpoints,33164
trg_lane,wire_length_um,214036
trg_top,bench_samples_per_cycle,16
trg_top,bench_trigger_latency_cycles,23
trg_top,bench_uis_per_cycle,8
trg_top,cell_area_um2,1586.29
trg_top,core_area_um2,15867.7
trg_top,die_area_um2,68648.7
trg_top,excepted_endpoints,154
trg_top,exceptions,10
trg_top,hold_slack_ns,0.011569
trg_top,max_delays_ns,1
trg_top,period_ns,1
trg_top,power_mw,147.321
trg_top,setup_slack_ns,0.06243
trg_top,synth_cells,6110
trg_top,timed_endpoints,11948
trg_top,wire_length_um,226068
