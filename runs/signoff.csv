name,figure,value
sdm_lane,bench_latency_cycles,18
sdm_lane,bench_llr_per_cycle,96
sdm_lane,cell_area_um2,5580.38
sdm_lane,core_area_um2,12893.9
sdm_lane,die_area_um2,13713.1
sdm_lane,excepted_endpoints,0
sdm_lane,exceptions,4
sdm_lane,hold_slack_ns,0.013096
sdm_lane,period_ns,1
sdm_lane,power_mw,70.2667
sdm_lane,setup_slack_ns,0.024281
sdm_lane,synth_cells,34214
sdm_lane,timed_endpoints,21510
sdm_lane,wire_length_um,206947
