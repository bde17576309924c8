name,figure,value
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
