name,figure,value
jiangxi_cal,bench_code_cycles,1036
jiangxi_cal,bench_cycles,315772
jiangxi_cal,bench_latency_cycles,30
jiangxi_cal,bench_load_pct,80.5
jiangxi_cal,bench_stream_end_ns,246376
jiangxi_cal,bench_stream_start_ns,179693
jiangxi_cal,bench_subcarriers_per_cycle,2
jiangxi_cal,cell_area_um2,8012.22
jiangxi_cal,core_area_um2,33135.1
jiangxi_cal,die_area_um2,34012.2
jiangxi_cal,excepted_endpoints,360
jiangxi_cal,exceptions,14
jiangxi_cal,hold_slack_ns,0.002407
jiangxi_cal,max_delays_ns,0.8
jiangxi_cal,period_ns,0.8138
jiangxi_cal,power_mw,65.0586
jiangxi_cal,setup_slack_ns,0.007065
jiangxi_cal,synth_cells,46882
jiangxi_cal,timed_endpoints,38966
jiangxi_cal,wire_length_um,340460
jiangxi_cal_bridge_eco,bench_code_cycles,1036
jiangxi_cal_bridge_eco,bench_cycles,315772
jiangxi_cal_bridge_eco,bench_latency_cycles,30
jiangxi_cal_bridge_eco,bench_load_pct,80.5
jiangxi_cal_bridge_eco,bench_stream_end_ns,246376
jiangxi_cal_bridge_eco,bench_stream_start_ns,179693
jiangxi_cal_bridge_eco,bench_subcarriers_per_cycle,2
jiangxi_cal_bridge_eco,cell_area_um2,8016.23
jiangxi_cal_bridge_eco,core_area_um2,33135.1
jiangxi_cal_bridge_eco,die_area_um2,34012.2
jiangxi_cal_bridge_eco,excepted_endpoints,364
jiangxi_cal_bridge_eco,exceptions,14
jiangxi_cal_bridge_eco,hold_slack_ns,0.01
jiangxi_cal_bridge_eco,max_delays_ns,0.8
jiangxi_cal_bridge_eco,period_ns,0.8138
jiangxi_cal_bridge_eco,power_mw,64.706
jiangxi_cal_bridge_eco,setup_slack_ns,0.005881
jiangxi_cal_bridge_eco,synth_cells,46155
jiangxi_cal_bridge_eco,timed_endpoints,38990
jiangxi_cal_bridge_eco,wire_length_um,340624
jiangxi_cal_clamp_eco,bench_code_cycles,1036
jiangxi_cal_clamp_eco,bench_cycles,315772
jiangxi_cal_clamp_eco,bench_latency_cycles,30
jiangxi_cal_clamp_eco,bench_load_pct,80.5
jiangxi_cal_clamp_eco,bench_stream_end_ns,246376
jiangxi_cal_clamp_eco,bench_stream_start_ns,179693
jiangxi_cal_clamp_eco,bench_subcarriers_per_cycle,2
jiangxi_cal_clamp_eco,cell_area_um2,8015.15
jiangxi_cal_clamp_eco,core_area_um2,33135.1
jiangxi_cal_clamp_eco,die_area_um2,34012.2
jiangxi_cal_clamp_eco,excepted_endpoints,360
jiangxi_cal_clamp_eco,exceptions,14
jiangxi_cal_clamp_eco,hold_slack_ns,0.01
jiangxi_cal_clamp_eco,max_delays_ns,0.8
jiangxi_cal_clamp_eco,period_ns,0.8138
jiangxi_cal_clamp_eco,power_mw,64.7021
jiangxi_cal_clamp_eco,setup_slack_ns,0.00548
jiangxi_cal_clamp_eco,synth_cells,46210
jiangxi_cal_clamp_eco,timed_endpoints,38982
jiangxi_cal_clamp_eco,wire_length_um,340586
jiangxi_cal_hold_eco,bench_code_cycles,1036
jiangxi_cal_hold_eco,bench_cycles,315772
jiangxi_cal_hold_eco,bench_latency_cycles,30
jiangxi_cal_hold_eco,bench_load_pct,80.5
jiangxi_cal_hold_eco,bench_stream_end_ns,246376
jiangxi_cal_hold_eco,bench_stream_start_ns,179693
jiangxi_cal_hold_eco,bench_subcarriers_per_cycle,2
jiangxi_cal_hold_eco,cell_area_um2,8012.51
jiangxi_cal_hold_eco,core_area_um2,33135.1
jiangxi_cal_hold_eco,die_area_um2,34012.2
jiangxi_cal_hold_eco,excepted_endpoints,360
jiangxi_cal_hold_eco,exceptions,14
jiangxi_cal_hold_eco,hold_slack_ns,0.010019
jiangxi_cal_hold_eco,max_delays_ns,0.8
jiangxi_cal_hold_eco,period_ns,0.8138
jiangxi_cal_hold_eco,power_mw,65.0586
jiangxi_cal_hold_eco,setup_slack_ns,0.007065
jiangxi_cal_hold_eco,synth_cells,46882
jiangxi_cal_hold_eco,timed_endpoints,38966
jiangxi_cal_hold_eco,wire_length_um,340462
jiangxi_cal_leakage_eco,bench_code_cycles,1036
jiangxi_cal_leakage_eco,bench_cycles,315772
jiangxi_cal_leakage_eco,bench_latency_cycles,30
jiangxi_cal_leakage_eco,bench_load_pct,80.5
jiangxi_cal_leakage_eco,bench_stream_end_ns,246376
jiangxi_cal_leakage_eco,bench_stream_start_ns,179693
jiangxi_cal_leakage_eco,bench_subcarriers_per_cycle,2
jiangxi_cal_leakage_eco,cell_area_um2,8012.51
jiangxi_cal_leakage_eco,core_area_um2,33135.1
jiangxi_cal_leakage_eco,die_area_um2,34012.2
jiangxi_cal_leakage_eco,excepted_endpoints,360
jiangxi_cal_leakage_eco,exceptions,14
jiangxi_cal_leakage_eco,hold_slack_ns,0.01
jiangxi_cal_leakage_eco,max_delays_ns,0.8
jiangxi_cal_leakage_eco,period_ns,0.8138
jiangxi_cal_leakage_eco,power_mw,64.6946
jiangxi_cal_leakage_eco,setup_slack_ns,0.00694
jiangxi_cal_leakage_eco,synth_cells,46882
jiangxi_cal_leakage_eco,timed_endpoints,38966
jiangxi_cal_leakage_eco,wire_length_um,340462
jiangxi_cal_window_eco,bench_code_cycles,1036
jiangxi_cal_window_eco,bench_cycles,315772
jiangxi_cal_window_eco,bench_latency_cycles,30
jiangxi_cal_window_eco,bench_load_pct,80.5
jiangxi_cal_window_eco,bench_stream_end_ns,246376
jiangxi_cal_window_eco,bench_stream_start_ns,179693
jiangxi_cal_window_eco,bench_subcarriers_per_cycle,2
jiangxi_cal_window_eco,cell_area_um2,8015.28
jiangxi_cal_window_eco,core_area_um2,33135.1
jiangxi_cal_window_eco,die_area_um2,34012.2
jiangxi_cal_window_eco,excepted_endpoints,360
jiangxi_cal_window_eco,exceptions,14
jiangxi_cal_window_eco,hold_slack_ns,0.01
jiangxi_cal_window_eco,max_delays_ns,0.8
jiangxi_cal_window_eco,period_ns,0.8138
jiangxi_cal_window_eco,power_mw,64.7021
jiangxi_cal_window_eco,setup_slack_ns,0.005881
jiangxi_cal_window_eco,synth_cells,46131
jiangxi_cal_window_eco,timed_endpoints,38982
jiangxi_cal_window_eco,wire_length_um,340598
