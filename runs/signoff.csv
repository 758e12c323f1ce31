name,figure,value
wbu_slice,bench_compressible_latency_cycles,9
wbu_slice,bench_compressible_stall_cycles,0
wbu_slice,bench_incompressible_cycles_per_32,33
wbu_slice,bench_unaligned_cycles_per_32,75
wbu_slice,bench_unaligned_stall_cycles,906
wbu_slice,bench_workload_end_ns,2441
wbu_slice,bench_workload_start_ns,261
wbu_slice,cell_area_um2,8562.38
wbu_slice,core_area_um2,23793.2
wbu_slice,die_area_um2,24135.6
wbu_slice,excepted_endpoints,8
wbu_slice,exceptions,6
wbu_slice,hold_slack_ns,0.00986
wbu_slice,max_delays_ns,10.952
wbu_slice,period_ns,0.952
wbu_slice,power_mw,62.2063
wbu_slice,setup_slack_ns,0.033154
wbu_slice,synth_cells,38129
wbu_slice,timed_endpoints,56680
wbu_slice,wire_length_um,543657
