name,figure,value
mlse_lane,bench_beats_per_cycle,1
mlse_lane,bench_cycles,3524
mlse_lane,bench_dropped_updates,0
mlse_lane,bench_update_latency_max,4
mlse_lane,bench_updates_per_cycle,4
mlse_lane,cell_area_um2,7406.22
mlse_lane,core_area_um2,17161.4
mlse_lane,die_area_um2,18316.6
mlse_lane,excepted_endpoints,0
mlse_lane,exceptions,4
mlse_lane,hold_slack_ns,0.008697
mlse_lane,period_ns,1.25
mlse_lane,power_mw,80.6644
mlse_lane,setup_slack_ns,0.04985
mlse_lane,synth_cells,47148
mlse_lane,timed_endpoints,32496
mlse_lane,wire_length_um,286257
mlse_monitor,bench_dropped_updates,0
mlse_monitor,bench_updates_per_cycle,4
mlse_monitor,cell_area_um2,6721.26
mlse_monitor,core_area_um2,212920
mlse_monitor,die_area_um2,215247
mlse_monitor,excepted_endpoints,3432
mlse_monitor,exceptions,12
mlse_monitor,hold_slack_ns,0.005583
mlse_monitor,max_delays_ns,13.75
mlse_monitor,multicycles,3
mlse_monitor,period_ns,1.25
mlse_monitor,power_mw,651.393
mlse_monitor,setup_slack_ns,0.009616
mlse_monitor,synth_cells,18632
mlse_monitor,timed_endpoints,32263
mlse_monitor,wire_length_um,909319
