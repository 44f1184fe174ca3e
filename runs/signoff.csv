name,figure,value
slice,bench_cycles,7934
slice,bench_merged_requests_per_cycle,8
slice,bench_merged_translation_requests_per_cycle,2.968
slice,bench_requests_per_cycle,8
slice,bench_sustained_end_ns,3457.4
slice,bench_sustained_requests_per_cycle,5.211
slice,bench_sustained_start_ns,1105.4
slice,cell_area_um2,5153.91
slice,core_area_um2,14796.3
slice,die_area_um2,15060.6
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.009776
slice,period_ns,1.176
slice,power_mw,22.0333
slice,setup_slack_ns,0.031951
slice,synth_cells,29383
slice,timed_endpoints,26670
slice,wire_length_um,262823
translator,bench_cycles,7934
translator,bench_merged_requests_per_cycle,8
translator,bench_merged_translation_requests_per_cycle,2.968
translator,bench_requests_per_cycle,8
translator,bench_sustained_end_ns,3457.4
translator,bench_sustained_requests_per_cycle,5.211
translator,bench_sustained_start_ns,1105.4
translator,cell_area_um2,5008.92
translator,core_area_um2,161567
translator,die_area_um2,162810
translator,excepted_endpoints,2108
translator,exceptions,10
translator,hold_slack_ns,0.009104
translator,max_delays_ns,1.176
translator,period_ns,1.176
translator,power_mw,188.64
translator,setup_slack_ns,0.028042
translator,synth_cells,21737
translator,timed_endpoints,32636
translator,wire_length_um,737861
