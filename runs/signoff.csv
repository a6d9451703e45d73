name,figure,value
mlse_lane,bench_beats_per_cycle,1
mlse_lane,bench_cycles,3524
mlse_lane,bench_dropped_updates,0
mlse_lane,bench_update_latency_max,4
mlse_lane,bench_updates_per_cycle,4
mlse_lane,cell_area_um2,7413.11
mlse_lane,core_area_um2,17161.4
mlse_lane,die_area_um2,18316.6
mlse_lane,excepted_endpoints,0
mlse_lane,exceptions,4
mlse_lane,hold_slack_ns,0.007365
mlse_lane,period_ns,1.25
mlse_lane,power_mw,80.6776
mlse_lane,setup_slack_ns,0.083732
mlse_lane,synth_cells,47148
mlse_lane,timed_endpoints,32496
mlse_lane,wire_length_um,286427
