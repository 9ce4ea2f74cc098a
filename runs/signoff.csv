name,figure,value
tqm_lane,bench_contexts,4
tqm_lane,bench_idle_from_ns,154054
tqm_lane,bench_idle_to_ns,188834
tqm_lane,bench_lane_msps,95.84
tqm_lane,cell_area_um2,1.0697e+06
tqm_lane,core_area_um2,2.73525e+06
tqm_lane,die_area_um2,2.8095e+06
tqm_lane,excepted_endpoints,706
tqm_lane,exceptions,7
tqm_lane,hold_slack_ns,0.029849
tqm_lane,period_ns,8.695
tqm_lane,power_mw,56.8956
tqm_lane,setup_slack_ns,0.026374
tqm_lane,synth_cells,56881
tqm_lane,timed_endpoints,57736
tqm_lane,wire_length_um,3.84446e+06
tqm_top,bench_contexts,4
tqm_top,bench_idle_from_ns,154054
tqm_top,bench_idle_to_ns,188834
tqm_top,bench_lane_msps,95.84
tqm_top,cell_area_um2,436508
tqm_top,core_area_um2,1.33181e+07
tqm_top,die_area_um2,1.34789e+07
tqm_top,excepted_endpoints,11099
tqm_top,exceptions,23
tqm_top,hold_slack_ns,0.050281
tqm_top,lane_msps_per_context,23.96
tqm_top,max_delays_ns,8.695
tqm_top,period_ns,8.695
tqm_top,power_mw,247.965
tqm_top,setup_slack_ns,0.054873
tqm_top,synth_cells,18780
tqm_top,timed_endpoints,26393
tqm_top,wire_length_um,3.27115e+06
