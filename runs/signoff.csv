name,figure,value
slice,bench_cycles,3287
slice,bench_requests_per_cycle,8
slice,bench_sustained_end_ns,3658.5
slice,bench_sustained_requests_per_cycle,5.405
slice,bench_sustained_start_ns,1306.5
slice,cell_area_um2,4556.98
slice,core_area_um2,14796.3
slice,die_area_um2,15060.6
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.010485
slice,period_ns,1.176
slice,power_mw,29.4621
slice,setup_slack_ns,0.037655
slice,synth_cells,26162
slice,timed_endpoints,24232
slice,wire_length_um,251259
