name,figure,value
riesa_tile,bench_lane_coded_bits_per_cycle,144
riesa_tile,bench_latency_cycles,18
riesa_tile,cell_area_um2,7485.56
riesa_tile,core_area_um2,12615.8
riesa_tile,die_area_um2,13105.7
riesa_tile,excepted_endpoints,0
riesa_tile,exceptions,2
riesa_tile,hold_slack_ns,0.006781
riesa_tile,period_ns,0.888
riesa_tile,power_mw,52.86
riesa_tile,setup_slack_ns,0.024038
riesa_tile,synth_cells,40228
riesa_tile,timed_endpoints,30138
riesa_tile,wire_length_um,393261
riesa_top,bench_lane_coded_bits_per_cycle,144
riesa_top,bench_latency_cycles,18
riesa_top,cell_area_um2,3987.5
riesa_top,core_area_um2,132196
riesa_top,die_area_um2,133852
riesa_top,excepted_endpoints,450
riesa_top,exceptions,28
riesa_top,hold_slack_ns,0.00423
riesa_top,max_delays_ns,0.888
riesa_top,period_ns,0.888
riesa_top,power_mw,446.119
riesa_top,setup_slack_ns,0.054872
riesa_top,synth_cells,18805
riesa_top,timed_endpoints,26472
riesa_top,wire_length_um,367830
