name,figure,value
ecf_tile,bench_cycles_per_region,30
ecf_tile,bench_latency_cycles,48
ecf_tile,bench_mismatches,0
ecf_tile,bench_passes_per_region,5
ecf_tile,cell_area_um2,4938.22
ecf_tile,core_area_um2,7279.5
ecf_tile,die_area_um2,7652.75
ecf_tile,excepted_endpoints,0
ecf_tile,exceptions,1
ecf_tile,hold_slack_ns,0.011901
ecf_tile,period_ns,0.83167
ecf_tile,power_mw,9.31056
ecf_tile,setup_slack_ns,0.050659
ecf_tile,synth_cells,21677
ecf_tile,timed_endpoints,39278
ecf_tile,wire_length_um,200439
ecf_top,bench_cycles_per_region,30
ecf_top,bench_latency_cycles,48
ecf_top,bench_mismatches,0
ecf_top,bench_passes_per_region,5
ecf_top,cell_area_um2,3286.45
ecf_top,core_area_um2,146731
ecf_top,die_area_um2,147034
ecf_top,excepted_endpoints,674
ecf_top,exceptions,22
ecf_top,hold_slack_ns,0.003104
ecf_top,max_delays_ns,14.8317
ecf_top,period_ns,0.83167
ecf_top,power_mw,131.024
ecf_top,setup_slack_ns,0.051918
ecf_top,synth_cells,7397
ecf_top,timed_endpoints,18140
ecf_top,wire_length_um,648992
