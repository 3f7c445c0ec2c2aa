name,figure,value
hfc_lane,bench_idle_end_ns,30776
hfc_lane,bench_idle_start_ns,776
hfc_lane,bench_lane_bytes_per_cycle,12.801
hfc_lane,bench_lane_cycles_per_verdict,4
hfc_lane,bench_verdict_latency_cycles,13
hfc_lane,cell_area_um2,6298.71
hfc_lane,core_area_um2,20256.2
hfc_lane,die_area_um2,20812.3
hfc_lane,excepted_endpoints,0
hfc_lane,exceptions,6
hfc_lane,hold_slack_ns,0.014491
hfc_lane,period_ns,1
hfc_lane,power_mw,35.7008
hfc_lane,setup_slack_ns,0.023458
hfc_lane,synth_cells,42254
hfc_lane,timed_endpoints,35930
hfc_lane,wire_length_um,364864
hfc_top,bench_idle_end_ns,30776
hfc_top,bench_idle_start_ns,776
hfc_top,bench_lane_bytes_per_cycle,12.801
hfc_top,bench_lane_cycles_per_verdict,4
hfc_top,bench_verdict_latency_cycles,13
hfc_top,cell_area_um2,4175.42
hfc_top,core_area_um2,14213.3
hfc_top,die_area_um2,101322
hfc_top,excepted_endpoints,1296
hfc_top,exceptions,20
hfc_top,hold_slack_ns,0.017243
hfc_top,max_delays_ns,23
hfc_top,period_ns,1
hfc_top,power_mw,161.226
hfc_top,setup_slack_ns,0.037108
hfc_top,synth_cells,23371
hfc_top,timed_endpoints,32871
hfc_top,wire_length_um,363578
