name,figure,value
swamphen_wbu,bench_compressible_latency_cycles,9
swamphen_wbu,bench_compressible_stall_cycles,0
swamphen_wbu,bench_incompressible_cycles_per_32,33
swamphen_wbu,bench_unaligned_cycles_per_32,272
swamphen_wbu,bench_unaligned_stall_cycles,1117
swamphen_wbu,bench_workload_end_ns,2452
swamphen_wbu,bench_workload_start_ns,272
swamphen_wbu,cell_area_um2,6382.37
swamphen_wbu,core_area_um2,126979
swamphen_wbu,die_area_um2,128768
swamphen_wbu,excepted_endpoints,1164
swamphen_wbu,exceptions,24
swamphen_wbu,hold_slack_ns,0.00955
swamphen_wbu,max_delays_ns,11.952
swamphen_wbu,period_ns,0.952
swamphen_wbu,power_mw,311.834
swamphen_wbu,setup_slack_ns,0.033846
swamphen_wbu,synth_cells,27739
swamphen_wbu,timed_endpoints,47388
swamphen_wbu,wire_length_um,573456
swamphen_wbu_eco,bench_compressible_latency_cycles,9
swamphen_wbu_eco,bench_compressible_stall_cycles,0
swamphen_wbu_eco,bench_incompressible_cycles_per_32,33
swamphen_wbu_eco,bench_unaligned_cycles_per_32,272
swamphen_wbu_eco,bench_unaligned_stall_cycles,1117
swamphen_wbu_eco,bench_workload_end_ns,2452
swamphen_wbu_eco,bench_workload_start_ns,272
swamphen_wbu_eco,cell_area_um2,6382.37
swamphen_wbu_eco,core_area_um2,126979
swamphen_wbu_eco,die_area_um2,128768
swamphen_wbu_eco,eco_touched_share,0
swamphen_wbu_eco,excepted_endpoints,1164
swamphen_wbu_eco,exceptions,24
swamphen_wbu_eco,hold_slack_ns,0.009023
swamphen_wbu_eco,max_delays_ns,11.909
swamphen_wbu_eco,period_ns,0.909
swamphen_wbu_eco,power_mw,319.852
swamphen_wbu_eco,setup_slack_ns,0.016454
swamphen_wbu_eco,synth_cells,27739
swamphen_wbu_eco,timed_endpoints,47388
swamphen_wbu_eco,wire_length_um,573515
wbu_slice,bench_compressible_latency_cycles,9
wbu_slice,bench_compressible_stall_cycles,0
wbu_slice,bench_incompressible_cycles_per_32,33
wbu_slice,bench_unaligned_cycles_per_32,272
wbu_slice,bench_unaligned_stall_cycles,1117
wbu_slice,bench_workload_end_ns,2452
wbu_slice,bench_workload_start_ns,272
wbu_slice,cell_area_um2,8925.57
wbu_slice,core_area_um2,24540.6
wbu_slice,die_area_um2,24887.2
wbu_slice,excepted_endpoints,8
wbu_slice,exceptions,6
wbu_slice,hold_slack_ns,0.009397
wbu_slice,max_delays_ns,10.952
wbu_slice,period_ns,0.952
wbu_slice,power_mw,62.8056
wbu_slice,setup_slack_ns,0.018576
wbu_slice,synth_cells,41573
wbu_slice,timed_endpoints,57740
wbu_slice,wire_length_um,570402
wbu_slice_eco,bench_compressible_latency_cycles,9
wbu_slice_eco,bench_compressible_stall_cycles,0
wbu_slice_eco,bench_incompressible_cycles_per_32,33
wbu_slice_eco,bench_unaligned_cycles_per_32,272
wbu_slice_eco,bench_unaligned_stall_cycles,1117
wbu_slice_eco,bench_workload_end_ns,2452
wbu_slice_eco,bench_workload_start_ns,272
wbu_slice_eco,cell_area_um2,8925.63
wbu_slice_eco,core_area_um2,24540.6
wbu_slice_eco,die_area_um2,24887.2
wbu_slice_eco,eco_touched_share,0.000439633
wbu_slice_eco,excepted_endpoints,8
wbu_slice_eco,exceptions,6
wbu_slice_eco,hold_slack_ns,0.009397
wbu_slice_eco,max_delays_ns,10.909
wbu_slice_eco,period_ns,0.909
wbu_slice_eco,power_mw,64.4285
wbu_slice_eco,setup_slack_ns,0.004262
wbu_slice_eco,synth_cells,41573
wbu_slice_eco,timed_endpoints,57740
wbu_slice_eco,wire_length_um,570413
