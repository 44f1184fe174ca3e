name,figure,value
slice,bench_cycles,3314
slice,bench_requests_per_cycle,8
slice,bench_sustained_end_ns,3662.1
slice,bench_sustained_requests_per_cycle,4.885
slice,bench_sustained_start_ns,1310.1
slice,cell_area_um2,4595.21
slice,core_area_um2,14796.3
slice,die_area_um2,15060.6
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.004592
slice,period_ns,1.176
slice,power_mw,29.4289
slice,setup_slack_ns,0.021539
slice,synth_cells,26431
slice,timed_endpoints,24556
slice,wire_length_um,245423
translator,bench_cycles,3314
translator,bench_requests_per_cycle,8
translator,bench_sustained_end_ns,3662.1
translator,bench_sustained_requests_per_cycle,4.885
translator,bench_sustained_start_ns,1310.1
translator,cell_area_um2,5767.13
translator,core_area_um2,161567
translator,die_area_um2,162810
translator,excepted_endpoints,2088
translator,exceptions,10
translator,hold_slack_ns,0.004854
translator,max_delays_ns,1.176
translator,period_ns,1.176
translator,power_mw,247.468
translator,setup_slack_ns,0.026854
translator,synth_cells,21127
translator,timed_endpoints,32608
translator,wire_length_um,756189
