name,figure,value
fethiye_lcf,bench_eb_max_occupancy,28
fethiye_lcf,bench_lost_flits,0
fethiye_lcf,cell_area_um2,20178.8
fethiye_lcf,core_area_um2,339173
fethiye_lcf,die_area_um2,341942
fethiye_lcf,excepted_endpoints,1520
fethiye_lcf,exceptions,10
fethiye_lcf,hold_slack_ns,0.002598
fethiye_lcf,max_delays_ns,2.677
fethiye_lcf,period_ns,0.677966
fethiye_lcf,power_mw,908.594
fethiye_lcf,setup_slack_ns,0.016728
fethiye_lcf,synth_cells,80690
fethiye_lcf,timed_endpoints,108257
fethiye_lcf,wire_length_um,3.2235e+06
lcf_lane,bench_cw_cycles,68
lcf_lane,cell_area_um2,12190.4
lcf_lane,core_area_um2,20176.4
lcf_lane,die_area_um2,20831.9
lcf_lane,excepted_endpoints,2335
lcf_lane,exceptions,15
lcf_lane,hold_slack_ns,0.009357
lcf_lane,max_delays_ns,2.427
lcf_lane,period_ns,0.677966
lcf_lane,power_mw,79.4887
lcf_lane,setup_slack_ns,0.003753
lcf_lane,synth_cells,75319
lcf_lane,timed_endpoints,39875
lcf_lane,wire_length_um,450824
