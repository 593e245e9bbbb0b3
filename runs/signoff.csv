name,figure,value
rop_slice,bench_cycles,4306
rop_slice,bench_slice_cycles_per_fine_fragment,1
rop_slice,bench_slice_cycles_per_fragment,4
rop_slice,bench_slice_request_latency_excess_max,0
rop_slice,bench_slice_request_latency_idle,11
rop_slice,bench_slice_request_latency_max,40
rop_slice,bench_workload_end_ns,3186
rop_slice,bench_workload_start_ns,258
rop_slice,cell_area_um2,7136.52
rop_slice,core_area_um2,12903.6
rop_slice,die_area_um2,17846.9
rop_slice,excepted_endpoints,0
rop_slice,exceptions,4
rop_slice,hold_slack_ns,0.011957
rop_slice,period_ns,0.7407
rop_slice,power_mw,45.0154
rop_slice,setup_slack_ns,0.016008
rop_slice,synth_cells,36563
rop_slice,timed_endpoints,44472
rop_slice,wire_length_um,250397
