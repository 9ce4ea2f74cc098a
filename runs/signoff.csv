name,figure,value
tqm_lane,bench_contexts,4
tqm_lane,bench_idle_from_ns,154054
tqm_lane,bench_idle_to_ns,188834
tqm_lane,bench_lane_msps,95.84
tqm_lane,cell_area_um2,1.06703e+06
tqm_lane,core_area_um2,2.73399e+06
tqm_lane,die_area_um2,2.80823e+06
tqm_lane,excepted_endpoints,722
tqm_lane,exceptions,7
tqm_lane,hold_slack_ns,0.023686
tqm_lane,period_ns,8.695
tqm_lane,power_mw,56.2397
tqm_lane,setup_slack_ns,0.03279
tqm_lane,synth_cells,56728
tqm_lane,timed_endpoints,57720
tqm_lane,wire_length_um,3.6606e+06
