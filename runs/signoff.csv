name,figure,value
gahnite_rrc,bench_dwell_start_cycles,14
gahnite_rrc,bench_sample_rate_gsps,8
gahnite_rrc,bench_underrun_cycles,0
gahnite_rrc,bench_window_from_ns,714
gahnite_rrc,bench_window_to_ns,1514
gahnite_rrc,cell_area_um2,3933.06
gahnite_rrc,core_area_um2,92033.3
gahnite_rrc,die_area_um2,94831.5
gahnite_rrc,excepted_endpoints,81
gahnite_rrc,exceptions,23
gahnite_rrc,hold_slack_ns,0.011988
gahnite_rrc,max_delays_ns,1
gahnite_rrc,period_ns,1
gahnite_rrc,power_mw,185.284
gahnite_rrc,setup_slack_ns,0.008414
gahnite_rrc,synth_cells,24904
gahnite_rrc,timed_endpoints,23184
gahnite_rrc,wire_length_um,405161
rrc_lane,bench_lane_limit_samples,376
rrc_lane,bench_lane_samples,2378
rrc_lane,cell_area_um2,2021.5
rrc_lane,core_area_um2,3545.04
rrc_lane,die_area_um2,3773.95
rrc_lane,excepted_endpoints,0
rrc_lane,exceptions,2
rrc_lane,hold_slack_ns,0.005691
rrc_lane,period_ns,1
rrc_lane,power_mw,11.1539
rrc_lane,setup_slack_ns,0.145793
rrc_lane,synth_cells,12087
rrc_lane,timed_endpoints,8638
rrc_lane,wire_length_um,63268.8
