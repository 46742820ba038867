name,figure,value
sdm_lane,bench_latency_cycles,18
sdm_lane,bench_llr_per_cycle,96
sdm_lane,cell_area_um2,5598.46
sdm_lane,core_area_um2,12893.9
sdm_lane,die_area_um2,13713.1
sdm_lane,excepted_endpoints,0
sdm_lane,exceptions,4
sdm_lane,hold_slack_ns,0.009596
sdm_lane,period_ns,1
sdm_lane,power_mw,70.4083
sdm_lane,setup_slack_ns,0.029651
sdm_lane,synth_cells,34214
sdm_lane,timed_endpoints,21510
sdm_lane,wire_length_um,207633
sdm_lane_eco,bench_latency_cycles,18
sdm_lane_eco,bench_llr_per_cycle,96
sdm_lane_eco,cell_area_um2,5609.17
sdm_lane_eco,core_area_um2,12893.9
sdm_lane_eco,die_area_um2,13713.1
sdm_lane_eco,excepted_endpoints,0
sdm_lane_eco,exceptions,4
sdm_lane_eco,hold_slack_ns,0.009329
sdm_lane_eco,period_ns,1
sdm_lane_eco,power_mw,70.4961
sdm_lane_eco,setup_slack_ns,0.019967
sdm_lane_eco,synth_cells,33807
sdm_lane_eco,timed_endpoints,21510
sdm_lane_eco,wire_length_um,213301
sdm_top,bench_latency_cycles,18
sdm_top,bench_llr_per_cycle,96
sdm_top,cell_area_um2,5293.17
sdm_top,core_area_um2,138792
sdm_top,die_area_um2,140653
sdm_top,die_aspect_ratio,2.96998
sdm_top,excepted_endpoints,496
sdm_top,exceptions,20
sdm_top,hold_slack_ns,0.006083
sdm_top,max_delays_ns,6
sdm_top,period_ns,1
sdm_top,power_mw,581.252
sdm_top,setup_slack_ns,0.000847
sdm_top,synth_cells,24458
sdm_top,timed_endpoints,23956
sdm_top,wire_length_um,516665
sdm_top_eco,bench_latency_cycles,18
sdm_top_eco,bench_llr_per_cycle,96
sdm_top_eco,cell_area_um2,5293.17
sdm_top_eco,core_area_um2,138792
sdm_top_eco,die_area_um2,140653
sdm_top_eco,die_aspect_ratio,2.96998
sdm_top_eco,excepted_endpoints,496
sdm_top_eco,exceptions,20
sdm_top_eco,hold_slack_ns,0.006083
sdm_top_eco,max_delays_ns,6
sdm_top_eco,period_ns,1
sdm_top_eco,power_mw,581.813
sdm_top_eco,setup_slack_ns,0.000847
sdm_top_eco,synth_cells,24458
sdm_top_eco,timed_endpoints,23956
sdm_top_eco,wire_length_um,516665
