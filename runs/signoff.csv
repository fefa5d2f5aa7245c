name,figure,value
dar_desc,bench_hit_latency_cycles,8
dar_desc,bench_hit_quads_per_lane_cycle,1
dar_desc,bench_hit_window_end_ns,922
dar_desc,bench_hit_window_start_ns,537
dar_desc,bench_queued_table_fill_cycles,26
dar_desc,bench_table_fill_cycles,14
dar_desc,cell_area_um2,2483.13
dar_desc,core_area_um2,15694.1
dar_desc,die_area_um2,16248.9
dar_desc,excepted_endpoints,0
dar_desc,exceptions,1
dar_desc,hold_slack_ns,0.006185
dar_desc,period_ns,0.937
dar_desc,power_mw,54.5003
dar_desc,setup_slack_ns,0.006995
dar_desc,synth_cells,14498
dar_desc,timed_endpoints,13594
dar_desc,wire_length_um,234063
dar_desc-lowpower,bench_hit_latency_cycles,9
dar_desc-lowpower,bench_hit_quads_per_lane_cycle,1
dar_desc-lowpower,bench_hit_window_end_ns,926
dar_desc-lowpower,bench_hit_window_start_ns,540
dar_desc-lowpower,bench_queued_table_fill_cycles,26
dar_desc-lowpower,bench_table_fill_cycles,14
dar_desc-lowpower,cell_area_um2,2501.55
dar_desc-lowpower,cell_power_mw,1.73278
dar_desc-lowpower,core_area_um2,15694.1
dar_desc-lowpower,die_area_um2,16248.9
dar_desc-lowpower,excepted_endpoints,0
dar_desc-lowpower,exceptions,1
dar_desc-lowpower,hold_slack_ns,0.00118
dar_desc-lowpower,period_ns,0.937
dar_desc-lowpower,power_mw,31.3643
dar_desc-lowpower,setup_slack_ns,0.00386
dar_desc-lowpower,synth_cells,14343
dar_desc-lowpower,timed_endpoints,13616
dar_desc-lowpower,wire_length_um,229944
dar_lane-base,bench_hit_latency_cycles,8
dar_lane-base,bench_hit_quads_per_lane_cycle,1
dar_lane-base,bench_hit_window_end_ns,922
dar_lane-base,bench_hit_window_start_ns,537
dar_lane-base,bench_queued_table_fill_cycles,26
dar_lane-base,bench_table_fill_cycles,14
dar_lane-base,cell_area_um2,3749.89
dar_lane-base,core_area_um2,9112.5
dar_lane-base,die_area_um2,9598.31
dar_lane-base,excepted_endpoints,0
dar_lane-base,exceptions,1
dar_lane-base,hold_slack_ns,0.004846
dar_lane-base,period_ns,0.937
dar_lane-base,power_mw,12.9679
dar_lane-base,setup_slack_ns,0.005145
dar_lane-base,synth_cells,18720
dar_lane-base,timed_endpoints,24222
dar_lane-base,wire_length_um,163511
dar_lane-final,bench_hit_latency_cycles,9
dar_lane-final,bench_hit_quads_per_lane_cycle,1
dar_lane-final,bench_hit_window_end_ns,924
dar_lane-final,bench_hit_window_start_ns,538
dar_lane-final,bench_queued_table_fill_cycles,26
dar_lane-final,bench_table_fill_cycles,14
dar_lane-final,cell_area_um2,4046.55
dar_lane-final,core_area_um2,9112.5
dar_lane-final,die_area_um2,9598.31
dar_lane-final,excepted_endpoints,0
dar_lane-final,exceptions,1
dar_lane-final,hold_slack_ns,0.005714
dar_lane-final,period_ns,0.937
dar_lane-final,power_mw,13.5754
dar_lane-final,setup_slack_ns,0.003528
dar_lane-final,synth_cells,20607
dar_lane-final,timed_endpoints,25263
dar_lane-final,wire_length_um,179895
dar_lane-metal,bench_hit_latency_cycles,9
dar_lane-metal,bench_hit_quads_per_lane_cycle,1
dar_lane-metal,bench_hit_window_end_ns,926
dar_lane-metal,bench_hit_window_start_ns,540
dar_lane-metal,bench_queued_table_fill_cycles,26
dar_lane-metal,bench_table_fill_cycles,14
dar_lane-metal,cell_area_um2,4046.55
dar_lane-metal,core_area_um2,9112.5
dar_lane-metal,die_area_um2,9598.31
dar_lane-metal,excepted_endpoints,0
dar_lane-metal,exceptions,1
dar_lane-metal,hold_slack_ns,0.005714
dar_lane-metal,period_ns,0.937
dar_lane-metal,power_mw,13.5514
dar_lane-metal,setup_slack_ns,0.003528
dar_lane-metal,synth_cells,20607
dar_lane-metal,timed_endpoints,25263
dar_lane-metal,wire_length_um,179915
dar_top-base,bench_hit_latency_cycles,8
dar_top-base,bench_hit_quads_per_lane_cycle,1
dar_top-base,bench_hit_window_end_ns,922
dar_top-base,bench_hit_window_start_ns,537
dar_top-base,bench_queued_table_fill_cycles,26
dar_top-base,bench_table_fill_cycles,14
dar_top-base,cell_area_um2,2218.13
dar_top-base,core_area_um2,72443.2
dar_top-base,die_area_um2,73678.8
dar_top-base,excepted_endpoints,624
dar_top-base,exceptions,21
dar_top-base,hold_slack_ns,0.003721
dar_top-base,max_delays_ns,0.937
dar_top-base,period_ns,0.937
dar_top-base,power_mw,110.541
dar_top-base,setup_slack_ns,0.005692
dar_top-base,synth_cells,12642
dar_top-base,timed_endpoints,15077
dar_top-base,wire_length_um,137042
dar_top-checked,bench_hit_latency_cycles,9
dar_top-checked,bench_hit_quads_per_lane_cycle,1
dar_top-checked,bench_hit_window_end_ns,924
dar_top-checked,bench_hit_window_start_ns,538
dar_top-checked,bench_queued_table_fill_cycles,26
dar_top-checked,bench_table_fill_cycles,14
dar_top-checked,cell_area_um2,2218.13
dar_top-checked,core_area_um2,72443.2
dar_top-checked,die_area_um2,73678.8
dar_top-checked,excepted_endpoints,624
dar_top-checked,exceptions,19
dar_top-checked,hold_slack_ns,0.003797
dar_top-checked,max_delays_ns,0.937
dar_top-checked,period_ns,0.937
dar_top-checked,power_mw,112.988
dar_top-checked,setup_slack_ns,0.005692
dar_top-checked,synth_cells,12634
dar_top-checked,timed_endpoints,15269
dar_top-checked,wire_length_um,137461
dar_top-final,bench_hit_latency_cycles,8
dar_top-final,bench_hit_quads_per_lane_cycle,1
dar_top-final,bench_hit_window_end_ns,922
dar_top-final,bench_hit_window_start_ns,537
dar_top-final,bench_queued_table_fill_cycles,26
dar_top-final,bench_table_fill_cycles,14
dar_top-final,cell_area_um2,2218.13
dar_top-final,core_area_um2,72443.2
dar_top-final,die_area_um2,73678.8
dar_top-final,excepted_endpoints,624
dar_top-final,exceptions,19
dar_top-final,hold_slack_ns,0.003721
dar_top-final,max_delays_ns,0.937
dar_top-final,period_ns,0.937
dar_top-final,power_mw,112.978
dar_top-final,setup_slack_ns,0.005692
dar_top-final,synth_cells,12642
dar_top-final,timed_endpoints,15269
dar_top-final,wire_length_um,137042
