name,figure,value
ecf_tile,bench_cycles_per_region,30
ecf_tile,bench_latency_cycles,48
ecf_tile,bench_mismatches,0
ecf_tile,bench_passes_per_region,5
ecf_tile,cell_area_um2,5190.67
ecf_tile,core_area_um2,7279.5
ecf_tile,die_area_um2,7652.75
ecf_tile,excepted_endpoints,0
ecf_tile,exceptions,1
ecf_tile,hold_slack_ns,0.009754
ecf_tile,period_ns,0.83167
ecf_tile,power_mw,9.33615
ecf_tile,setup_slack_ns,0.038966
ecf_tile,synth_cells,21677
ecf_tile,timed_endpoints,39278
ecf_tile,wire_length_um,198511
ecf_top,bench_cycles_per_region,30
ecf_top,bench_latency_cycles,48
ecf_top,bench_mismatches,0
ecf_top,bench_passes_per_region,5
ecf_top,cell_area_um2,3662.53
ecf_top,core_area_um2,146654
ecf_top,die_area_um2,146955
ecf_top,excepted_endpoints,624
ecf_top,exceptions,20
ecf_top,hold_slack_ns,0.020219
ecf_top,max_delays_ns,14.8317
ecf_top,period_ns,0.83167
ecf_top,power_mw,131.65
ecf_top,setup_slack_ns,0.033685
ecf_top,synth_cells,7311
ecf_top,timed_endpoints,18040
ecf_top,wire_length_um,651463
ecf_top_eco,bench_cycles_per_region,30
ecf_top_eco,bench_latency_cycles,48
ecf_top_eco,bench_mismatches,0
ecf_top_eco,bench_passes_per_region,5
ecf_top_eco,cell_area_um2,3665.24
ecf_top_eco,core_area_um2,146654
ecf_top_eco,die_area_um2,146955
ecf_top_eco,eco_nets_rerouted,642
ecf_top_eco,excepted_endpoints,672
ecf_top_eco,exceptions,20
ecf_top_eco,hold_slack_ns,0.020219
ecf_top_eco,max_delays_ns,14.8317
ecf_top_eco,period_ns,0.83167
ecf_top_eco,power_mw,131.686
ecf_top_eco,setup_slack_ns,0.033686
ecf_top_eco,synth_cells,7427
ecf_top_eco,timed_endpoints,18090
ecf_top_eco,wire_length_um,661120
