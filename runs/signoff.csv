name,figure,value
ebtrack,bench_block_cycles,8448
ebtrack,cell_area_um2,1.13121e+06
ebtrack,core_area_um2,3.21465e+06
ebtrack,die_area_um2,3.29318e+06
ebtrack,excepted_endpoints,1100
ebtrack,exceptions,18
ebtrack,hold_slack_ns,0.035011
ebtrack,max_delays_ns,23.518
ebtrack,period_ns,7.518
ebtrack,power_mw,45.6787
ebtrack,setup_slack_ns,0.012109
ebtrack,synth_cells,93499
ebtrack,timed_endpoints,26956
ebtrack,wire_length_um,4.6136e+06
