name,figure,value
ebtrack,bench_block_cycles,8448
ebtrack,cell_area_um2,1.03925e+06
ebtrack,core_area_um2,3.21465e+06
ebtrack,die_area_um2,3.29318e+06
ebtrack,excepted_endpoints,1252
ebtrack,exceptions,18
ebtrack,hold_slack_ns,0.033948
ebtrack,max_delays_ns,23.518
ebtrack,period_ns,7.518
ebtrack,power_mw,38.4563
ebtrack,setup_slack_ns,0.204363
ebtrack,synth_cells,93035
ebtrack,timed_endpoints,27103
ebtrack,wire_length_um,4.46835e+06
ebtrack_revb,bench_block_cycles,8448
ebtrack_revb,cell_area_um2,1.03925e+06
ebtrack_revb,core_area_um2,3.21465e+06
ebtrack_revb,die_area_um2,3.29318e+06
ebtrack_revb,excepted_endpoints,1256
ebtrack_revb,exceptions,18
ebtrack_revb,hold_slack_ns,0.033954
ebtrack_revb,max_delays_ns,23.518
ebtrack_revb,period_ns,7.518
ebtrack_revb,power_mw,38.4766
ebtrack_revb,setup_slack_ns,0.104929
ebtrack_revb,synth_cells,93229
ebtrack_revb,timed_endpoints,27121
ebtrack_revb,wire_length_um,4.47629e+06
