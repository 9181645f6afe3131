name,figure,value
lcf_lane,bench_cw_cycles,68
lcf_lane,cell_area_um2,12110.1
lcf_lane,core_area_um2,20176.4
lcf_lane,die_area_um2,20831.9
lcf_lane,excepted_endpoints,2334
lcf_lane,exceptions,13
lcf_lane,hold_slack_ns,0.009798
lcf_lane,max_delays_ns,1.777
lcf_lane,period_ns,0.677966
lcf_lane,power_mw,79.4255
lcf_lane,setup_slack_ns,0.00391
lcf_lane,synth_cells,74875
lcf_lane,timed_endpoints,39852
lcf_lane,wire_length_um,448384
