name,figure,value
rop_cluster,bench_fragments_per_cycle,1.5
rop_cluster,bench_idle_end_ns,1771
rop_cluster,bench_idle_start_ns,143
rop_cluster,cell_area_um2,5163.1
rop_cluster,core_area_um2,76254.5
rop_cluster,die_area_um2,140745
rop_cluster,excepted_endpoints,196
rop_cluster,exceptions,8
rop_cluster,hold_slack_ns,0.00599
rop_cluster,max_delays_ns,0.7407
rop_cluster,multicycles,3
rop_cluster,period_ns,0.7407
rop_cluster,power_mw,249.943
rop_cluster,setup_slack_ns,0.007399
rop_cluster,synth_cells,22596
rop_cluster,timed_endpoints,38898
rop_cluster,wire_length_um,638706
rop_slice,bench_cycles,4336
rop_slice,bench_slice_cycles_per_fine_fragment,1
rop_slice,bench_slice_cycles_per_fragment,4
rop_slice,bench_slice_request_latency_excess_max,0
rop_slice,bench_slice_request_latency_idle,11
rop_slice,bench_slice_request_latency_max,40
rop_slice,bench_workload_end_ns,3185
rop_slice,bench_workload_start_ns,258
rop_slice,cell_area_um2,6821.98
rop_slice,core_area_um2,12903.6
rop_slice,die_area_um2,17846.9
rop_slice,excepted_endpoints,0
rop_slice,exceptions,4
rop_slice,hold_slack_ns,0.012291
rop_slice,period_ns,0.7407
rop_slice,power_mw,38.8395
rop_slice,setup_slack_ns,0.021067
rop_slice,synth_cells,36157
rop_slice,timed_endpoints,44728
rop_slice,wire_length_um,257287
