name,figure,value
slice,bench_cycles,7960
slice,bench_merged_requests_per_cycle,8
slice,bench_merged_translation_requests_per_cycle,2.971
slice,bench_requests_per_cycle,8
slice,bench_sustained_end_ns,3477.4
slice,bench_sustained_requests_per_cycle,5.211
slice,bench_sustained_start_ns,1125.4
slice,cell_area_um2,5159.79
slice,core_area_um2,14796.3
slice,die_area_um2,15060.6
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.006593
slice,period_ns,1.176
slice,power_mw,22.1122
slice,setup_slack_ns,0.012805
slice,synth_cells,29191
slice,timed_endpoints,26670
slice,wire_length_um,259110
translator,bench_cycles,7960
translator,bench_merged_requests_per_cycle,8
translator,bench_merged_translation_requests_per_cycle,2.971
translator,bench_requests_per_cycle,8
translator,bench_sustained_end_ns,3477.4
translator,bench_sustained_requests_per_cycle,5.211
translator,bench_sustained_start_ns,1125.4
translator,cell_area_um2,5049.13
translator,core_area_um2,161567
translator,die_area_um2,162810
translator,excepted_endpoints,2104
translator,exceptions,10
translator,hold_slack_ns,0.013502
translator,max_delays_ns,1.176
translator,period_ns,1.176
translator,power_mw,189.209
translator,setup_slack_ns,0.038051
translator,synth_cells,22268
translator,timed_endpoints,32624
translator,wire_length_um,728814
