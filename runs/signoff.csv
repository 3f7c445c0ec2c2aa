name,figure,value
hfc_lane,bench_chunked_upload_line_share,0.9544
hfc_lane,bench_idle_end_ns,30776
hfc_lane,bench_idle_start_ns,776
hfc_lane,bench_lane_bytes_per_cycle,12.801
hfc_lane,bench_lane_cycles_per_verdict,4
hfc_lane,bench_power_end_ns,10277
hfc_lane,bench_verdict_latency_cycles,13
hfc_lane,cell_area_um2,7126.88
hfc_lane,core_area_um2,20256.2
hfc_lane,die_area_um2,20812.3
hfc_lane,excepted_endpoints,0
hfc_lane,exceptions,6
hfc_lane,hold_slack_ns,0.0166
hfc_lane,period_ns,1
hfc_lane,power_mw,37.275
hfc_lane,setup_slack_ns,0.038932
hfc_lane,synth_cells,47532
hfc_lane,timed_endpoints,40334
hfc_lane,wire_length_um,378324
hfc_lane_ireco,bench_chunked_upload_line_share,0.9544
hfc_lane_ireco,bench_idle_end_ns,30776
hfc_lane_ireco,bench_idle_start_ns,776
hfc_lane_ireco,bench_lane_bytes_per_cycle,12.801
hfc_lane_ireco,bench_lane_cycles_per_verdict,4
hfc_lane_ireco,bench_power_end_ns,10278
hfc_lane_ireco,bench_verdict_latency_cycles,13
hfc_lane_ireco,cell_area_um2,7126.88
hfc_lane_ireco,core_area_um2,20256.2
hfc_lane_ireco,die_area_um2,20812.3
hfc_lane_ireco,excepted_endpoints,0
hfc_lane_ireco,exceptions,6
hfc_lane_ireco,hold_slack_ns,0.013839
hfc_lane_ireco,ir_drop_mv_per_mw,0.0429463
hfc_lane_ireco,period_ns,1
hfc_lane_ireco,power_mw,38.1639
hfc_lane_ireco,setup_slack_ns,0.037924
hfc_lane_ireco,synth_cells,47532
hfc_lane_ireco,timed_endpoints,40334
hfc_lane_ireco,wire_length_um,378739
hfc_top,bench_chunked_upload_line_share,0.9544
hfc_top,bench_idle_end_ns,30776
hfc_top,bench_idle_start_ns,776
hfc_top,bench_lane_bytes_per_cycle,12.801
hfc_top,bench_lane_cycles_per_verdict,4
hfc_top,bench_power_end_ns,10277
hfc_top,bench_verdict_latency_cycles,13
hfc_top,cell_area_um2,4212.37
hfc_top,core_area_um2,13705.7
hfc_top,die_area_um2,99382.9
hfc_top,excepted_endpoints,1284
hfc_top,exceptions,20
hfc_top,hold_slack_ns,0.007803
hfc_top,max_delays_ns,23
hfc_top,period_ns,1
hfc_top,power_mw,168.068
hfc_top,setup_slack_ns,0.023615
hfc_top,synth_cells,23256
hfc_top,timed_endpoints,32871
hfc_top,wire_length_um,376694
hfc_top_ireco,bench_chunked_upload_line_share,0.9544
hfc_top_ireco,bench_idle_end_ns,30776
hfc_top_ireco,bench_idle_start_ns,776
hfc_top_ireco,bench_lane_bytes_per_cycle,12.801
hfc_top_ireco,bench_lane_cycles_per_verdict,4
hfc_top_ireco,bench_power_end_ns,10278
hfc_top_ireco,bench_verdict_latency_cycles,13
hfc_top_ireco,cell_area_um2,4213.07
hfc_top_ireco,core_area_um2,13705.7
hfc_top_ireco,die_area_um2,99382.9
hfc_top_ireco,excepted_endpoints,1284
hfc_top_ireco,exceptions,20
hfc_top_ireco,hold_slack_ns,0.006002
hfc_top_ireco,ir_drop_mv_per_mw,0.0464426
hfc_top_ireco,max_delays_ns,23
hfc_top_ireco,period_ns,1
hfc_top_ireco,power_mw,178.005
hfc_top_ireco,setup_slack_ns,0.022976
hfc_top_ireco,synth_cells,23256
hfc_top_ireco,timed_endpoints,32871
hfc_top_ireco,wire_length_um,375610
