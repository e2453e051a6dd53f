name,figure,value
vpu_slice,bench_cycles,3912
vpu_slice,bench_dot_macs_per_cycle,32
vpu_slice,bench_mul_lanes,8
vpu_slice,bench_stream_bytes_per_cycle,32
vpu_slice,cell_area_um2,1856.28
vpu_slice,core_area_um2,5393.43
vpu_slice,die_area_um2,5715.36
vpu_slice,excepted_endpoints,0
vpu_slice,exceptions,3
vpu_slice,hold_slack_ns,0.00699
vpu_slice,period_ns,1
vpu_slice,power_mw,44.067
vpu_slice,setup_slack_ns,-0.01007
vpu_slice,synth_cells,13662
vpu_slice,timed_endpoints,6584
vpu_slice,wire_length_um,146466
