name,figure,value
bluster_vpu,bench_cycles,3912
bluster_vpu,bench_dot_macs_per_cycle,32
bluster_vpu,bench_mul_lanes,8
bluster_vpu,bench_stream_bytes_per_cycle,32
bluster_vpu,cell_area_um2,4192.87
bluster_vpu,core_area_um2,53640.6
bluster_vpu,die_area_um2,53640.6
bluster_vpu,dot_rate_margin,0
bluster_vpu,excepted_endpoints,0
bluster_vpu,exceptions,3
bluster_vpu,hold_slack_ns,0.006035
bluster_vpu,period_ns,1
bluster_vpu,power_mw,221.188
bluster_vpu,setup_slack_ns,0.025573
bluster_vpu,synth_cells,29583
bluster_vpu,timed_endpoints,26528
bluster_vpu,wire_length_um,378994
vpu_slice,bench_cycles,3912
vpu_slice,bench_dot_macs_per_cycle,32
vpu_slice,bench_mul_lanes,8
vpu_slice,bench_stream_bytes_per_cycle,32
vpu_slice,cell_area_um2,1912.79
vpu_slice,core_area_um2,5393.43
vpu_slice,die_area_um2,5715.36
vpu_slice,excepted_endpoints,0
vpu_slice,exceptions,3
vpu_slice,hold_slack_ns,0.010287
vpu_slice,period_ns,1
vpu_slice,power_mw,44.2984
vpu_slice,setup_slack_ns,0.017683
vpu_slice,synth_cells,13662
vpu_slice,timed_endpoints,6650
vpu_slice,wire_length_um,153643
