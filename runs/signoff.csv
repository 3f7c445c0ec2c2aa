name,figure,value
hfc_lane,bench_chunked_upload_line_share,0.9957
hfc_lane,bench_idle_end_ns,30776
hfc_lane,bench_idle_start_ns,776
hfc_lane,bench_lane_bytes_per_cycle,12.801
hfc_lane,bench_lane_cycles_per_verdict,4
hfc_lane,bench_power_end_ns,10277
hfc_lane,bench_small_chunk_upload_line_share,0.8638
hfc_lane,bench_verdict_latency_cycles,14
hfc_lane,cell_area_um2,7202.48
hfc_lane,core_area_um2,20256.2
hfc_lane,die_area_um2,20812.3
hfc_lane,excepted_endpoints,0
hfc_lane,exceptions,6
hfc_lane,hold_slack_ns,0.011375
hfc_lane,period_ns,1
hfc_lane,power_mw,37.9004
hfc_lane,setup_slack_ns,0.026573
hfc_lane,synth_cells,48716
hfc_lane,timed_endpoints,41030
hfc_lane,wire_length_um,392732
hfc_lane_ireco,bench_chunked_upload_line_share,0.9957
hfc_lane_ireco,bench_idle_end_ns,30776
hfc_lane_ireco,bench_idle_start_ns,776
hfc_lane_ireco,bench_lane_bytes_per_cycle,12.801
hfc_lane_ireco,bench_lane_cycles_per_verdict,4
hfc_lane_ireco,bench_power_end_ns,10278
hfc_lane_ireco,bench_small_chunk_upload_line_share,0.8638
hfc_lane_ireco,bench_verdict_latency_cycles,14
hfc_lane_ireco,cell_area_um2,7202.48
hfc_lane_ireco,core_area_um2,20256.2
hfc_lane_ireco,die_area_um2,20812.3
hfc_lane_ireco,excepted_endpoints,0
hfc_lane_ireco,exceptions,6
hfc_lane_ireco,hold_slack_ns,0.006912
hfc_lane_ireco,ir_drop_mv_per_mw,0.0508659
hfc_lane_ireco,period_ns,1
hfc_lane_ireco,power_mw,38.8276
hfc_lane_ireco,setup_slack_ns,0.024697
hfc_lane_ireco,synth_cells,48716
hfc_lane_ireco,timed_endpoints,41030
hfc_lane_ireco,wire_length_um,393167
hfc_top,bench_chunked_upload_line_share,0.9957
hfc_top,bench_idle_end_ns,30776
hfc_top,bench_idle_start_ns,776
hfc_top,bench_lane_bytes_per_cycle,12.801
hfc_top,bench_lane_cycles_per_verdict,4
hfc_top,bench_power_end_ns,10277
hfc_top,bench_small_chunk_upload_line_share,0.8638
hfc_top,bench_verdict_latency_cycles,14
hfc_top,cell_area_um2,4196.56
hfc_top,core_area_um2,13705.7
hfc_top,die_area_um2,99382.9
hfc_top,excepted_endpoints,1284
hfc_top,exceptions,20
hfc_top,hold_slack_ns,0.015554
hfc_top,max_delays_ns,23
hfc_top,period_ns,1
hfc_top,power_mw,170.57
hfc_top,setup_slack_ns,0.022545
hfc_top,synth_cells,23256
hfc_top,timed_endpoints,32871
hfc_top,wire_length_um,379675
hfc_top_ireco,bench_chunked_upload_line_share,0.9957
hfc_top_ireco,bench_idle_end_ns,30776
hfc_top_ireco,bench_idle_start_ns,776
hfc_top_ireco,bench_lane_bytes_per_cycle,12.801
hfc_top_ireco,bench_lane_cycles_per_verdict,4
hfc_top_ireco,bench_power_end_ns,10278
hfc_top_ireco,bench_small_chunk_upload_line_share,0.8638
hfc_top_ireco,bench_verdict_latency_cycles,14
hfc_top_ireco,cell_area_um2,4196.56
hfc_top_ireco,core_area_um2,13705.7
hfc_top_ireco,die_area_um2,99382.9
hfc_top_ireco,excepted_endpoints,1284
hfc_top_ireco,exceptions,20
hfc_top_ireco,hold_slack_ns,0.011052
hfc_top_ireco,ir_drop_mv_per_mw,0.0465275
hfc_top_ireco,max_delays_ns,23
hfc_top_ireco,period_ns,1
hfc_top_ireco,power_mw,180.71
hfc_top_ireco,setup_slack_ns,0.022361
hfc_top_ireco,synth_cells,23256
hfc_top_ireco,timed_endpoints,32871
hfc_top_ireco,wire_length_um,378900
