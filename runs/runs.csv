run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
slice_first_placement,vpu_slice,place,-0.1,-0.1,,,,2929
slice_first_placement,vpu_slice,place,36.2,0.0,,,,2935
slice_clock_tree,vpu_slice,cts,24.1,0.0,,,,
top_first_placement,bluster_vpu,global place stopped,,,,0.32 to 0.58,,
top_first_placement,bluster_vpu,place,19.7,0.0,,,,30134
slice_threshold_voltage,vpu_slice,place,42.1,0.0,,,,2873
slice_threshold_voltage,vpu_slice,place,23.0,0.0,,,,2888
slice_threshold_voltage,vpu_slice,cts,18.7,0.0,,,,
top_first_placement,bluster_vpu,place,25.9,0.0,,,,30129
ci_5ef5146,vpu_slice,place,34.7,0.0,,,,2885
top_place_5ef5146,bluster_vpu,place,20.1,0.0,,,,30127
slice_first_signoff,vpu_slice,signoff,7.9,0.0,-0.19,,0,1867
