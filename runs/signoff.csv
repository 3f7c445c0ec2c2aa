name,figure,value
hfc_lane,bench_chunked_post_flood_line_share,0.622
hfc_lane,bench_chunked_upload_line_share,0.991
hfc_lane,bench_content_headers_line_share,0.9788
hfc_lane,bench_get_post_mix_line_share,0.9747
hfc_lane,bench_idle_end_ns,30776
hfc_lane,bench_idle_start_ns,776
hfc_lane,bench_lane_bytes_per_cycle,12.801
hfc_lane,bench_lane_cycles_per_verdict,4
hfc_lane,bench_lf_opening_held_cycles,273
hfc_lane,bench_post_flood_17_flows_line_share,0.8575
hfc_lane,bench_post_flood_32_flows_line_share,0.6892
hfc_lane,bench_post_flood_line_share,0.932
hfc_lane,bench_power_end_ns,10225
hfc_lane,bench_power_start_ns,1262
hfc_lane,bench_small_chunk_upload_line_share,0.8663
hfc_lane,bench_verdict_latency_cycles,15
hfc_lane,cell_area_um2,7281.7
hfc_lane,core_area_um2,20331.8
hfc_lane,die_area_um2,20888.8
hfc_lane,excepted_endpoints,0
hfc_lane,exceptions,6
hfc_lane,hold_slack_ns,0.009516
hfc_lane,period_ns,1
hfc_lane,power_mw,41.0346
hfc_lane,setup_slack_ns,0.01629
hfc_lane,synth_cells,48917
hfc_lane,timed_endpoints,40157
hfc_lane,wire_length_um,385714
hfc_lane_ireco,bench_chunked_post_flood_line_share,0.622
hfc_lane_ireco,bench_chunked_upload_line_share,0.991
hfc_lane_ireco,bench_content_headers_line_share,0.9788
hfc_lane_ireco,bench_get_post_mix_line_share,0.9747
hfc_lane_ireco,bench_idle_end_ns,30776
hfc_lane_ireco,bench_idle_start_ns,776
hfc_lane_ireco,bench_lane_bytes_per_cycle,12.801
hfc_lane_ireco,bench_lane_cycles_per_verdict,4
hfc_lane_ireco,bench_lf_opening_held_cycles,273
hfc_lane_ireco,bench_post_flood_17_flows_line_share,0.8575
hfc_lane_ireco,bench_post_flood_32_flows_line_share,0.6892
hfc_lane_ireco,bench_post_flood_line_share,0.932
hfc_lane_ireco,bench_power_end_ns,10225
hfc_lane_ireco,bench_power_start_ns,1303
hfc_lane_ireco,bench_small_chunk_upload_line_share,0.8663
hfc_lane_ireco,bench_verdict_latency_cycles,15
hfc_lane_ireco,cell_area_um2,7281.7
hfc_lane_ireco,core_area_um2,20331.8
hfc_lane_ireco,die_area_um2,20888.8
hfc_lane_ireco,excepted_endpoints,0
hfc_lane_ireco,exceptions,6
hfc_lane_ireco,hold_slack_ns,0.008854
hfc_lane_ireco,ir_drop_mv_per_mw,0.0349639
hfc_lane_ireco,period_ns,1
hfc_lane_ireco,power_mw,42.1005
hfc_lane_ireco,setup_slack_ns,0.01503
hfc_lane_ireco,synth_cells,48917
hfc_lane_ireco,timed_endpoints,40157
hfc_lane_ireco,wire_length_um,386012
hfc_top,bench_chunked_post_flood_line_share,0.622
hfc_top,bench_chunked_upload_line_share,0.991
hfc_top,bench_content_headers_line_share,0.9788
hfc_top,bench_get_post_mix_line_share,0.9747
hfc_top,bench_idle_end_ns,30776
hfc_top,bench_idle_start_ns,776
hfc_top,bench_lane_bytes_per_cycle,12.801
hfc_top,bench_lane_cycles_per_verdict,4
hfc_top,bench_lf_opening_held_cycles,273
hfc_top,bench_post_flood_17_flows_line_share,0.8575
hfc_top,bench_post_flood_32_flows_line_share,0.6892
hfc_top,bench_post_flood_line_share,0.932
hfc_top,bench_power_end_ns,10225
hfc_top,bench_power_start_ns,1262
hfc_top,bench_small_chunk_upload_line_share,0.8663
hfc_top,bench_verdict_latency_cycles,15
hfc_top,cell_area_um2,4249.92
hfc_top,core_area_um2,13756.1
hfc_top,die_area_um2,99744.9
hfc_top,excepted_endpoints,1662
hfc_top,exceptions,20
hfc_top,hold_slack_ns,0.01197
hfc_top,max_delays_ns,23
hfc_top,period_ns,1
hfc_top,power_mw,183.912
hfc_top,setup_slack_ns,0.021139
hfc_top,synth_cells,23453
hfc_top,timed_endpoints,33243
hfc_top,wire_length_um,383446
hfc_top_ireco,bench_chunked_post_flood_line_share,0.622
hfc_top_ireco,bench_chunked_upload_line_share,0.991
hfc_top_ireco,bench_content_headers_line_share,0.9788
hfc_top_ireco,bench_get_post_mix_line_share,0.9747
hfc_top_ireco,bench_idle_end_ns,30776
hfc_top_ireco,bench_idle_start_ns,776
hfc_top_ireco,bench_lane_bytes_per_cycle,12.801
hfc_top_ireco,bench_lane_cycles_per_verdict,4
hfc_top_ireco,bench_lf_opening_held_cycles,273
hfc_top_ireco,bench_post_flood_17_flows_line_share,0.8575
hfc_top_ireco,bench_post_flood_32_flows_line_share,0.6892
hfc_top_ireco,bench_post_flood_line_share,0.932
hfc_top_ireco,bench_power_end_ns,10225
hfc_top_ireco,bench_power_start_ns,1303
hfc_top_ireco,bench_small_chunk_upload_line_share,0.8663
hfc_top_ireco,bench_verdict_latency_cycles,15
hfc_top_ireco,cell_area_um2,4249.92
hfc_top_ireco,core_area_um2,13756.1
hfc_top_ireco,die_area_um2,99744.9
hfc_top_ireco,excepted_endpoints,1662
hfc_top_ireco,exceptions,20
hfc_top_ireco,hold_slack_ns,0.011883
hfc_top_ireco,ir_drop_mv_per_mw,0.0459144
hfc_top_ireco,max_delays_ns,23
hfc_top_ireco,period_ns,1
hfc_top_ireco,power_mw,195.473
hfc_top_ireco,setup_slack_ns,0.019249
hfc_top_ireco,synth_cells,23453
hfc_top_ireco,timed_endpoints,33243
hfc_top_ireco,wire_length_um,382588
