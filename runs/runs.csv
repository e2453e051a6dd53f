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
slice_route,vpu_slice,global route (reduction 0.25),,,,1675,,
slice_route,vpu_slice,cts,19.6,0.0,9.5,,,
slice_route,vpu_slice,global route,10.4,0.0,10.1,0,,3027
slice_route,vpu_slice,final (extracted),3.5,0.0,-7.0,0,0,3027
slice_route,vpu_slice,global route (hold margin 25; stopped),-44.5,-135.6,21.9,0,,3088
slice_route,vpu_slice,cts (bank clock buffers),19.6,0.0,5.5,,,
slice_route,vpu_slice,global route (bank clock buffers),20.1,0.0,10.1,0,,3023
top_clock_tree,bluster_vpu,cts (both corners),20.2,0.0,-602.4,,,
top_clock_tree,bluster_vpu,cts (gate moved; SS),20.1,0.0,7.8,,,
top_clock_tree,bluster_vpu,global route (FF hold pass),-26.1,-199.6,4.9,0,,
top_clock_tree,bluster_vpu,global route (SS setup pass),19.0,0.0,4.9,0,,
top_route,bluster_vpu,cts,15.4,0.0,7.4,,,
top_route,bluster_vpu,global route (SS repair),-5.6,-11.7,-29.0,0,,30419
top_route,bluster_vpu,global route (FF hold and SS setup passes),20.0,0.0,8.5,0,,
top_route,bluster_vpu,detailed route (third pass; stopped),,,,,6771,
slice_route,vpu_slice,final (extracted; bank clock buffers),12.3,0.0,2.3,0,0,3023
slice_route,vpu_slice,final (extracted; after RTL change),6.8,0.0,7.5,0,0,3031
slice_second_signoff,vpu_slice,place,39.6,0.0,,,,2910
slice_second_signoff,vpu_slice,cts,19.5,0.0,5.6,,,
slice_second_signoff,vpu_slice,global route,10.1,0.0,8.1,0,,3016
slice_second_signoff,vpu_slice,final (extracted),-5.6,-8.5,4.7,0,0,3016
slice_second_signoff,vpu_slice,signoff,-10.1,,7.0,,0,1856
top_first_pass,bluster_vpu,place,21.8,0.0,,,,30266
top_first_pass,bluster_vpu,cts (hold at SS),24.9,0.0,-14.4,,,
top_first_pass,bluster_vpu,global route (SS repair),5.3,0.0,8.9,0,,30425
top_first_pass,bluster_vpu,global route (FF hold and SS setup passes),10.7,0.0,8.7,0,,
top_first_pass,bluster_vpu,detailed route (four passes; stopped),,,,,3446,
top_first_pass,bluster_vpu,final (extracted),-7.6,-24.0,-6.3,0,3446,30528
slice_eco,vpu_slice,eco (flavour swaps; extracted),9.7,0.0,4.7,0,0,3016
slice_eco,vpu_slice,signoff,9.2,,7.0,,0,1856
top_first_pass,bluster_vpu,signoff,-7.6,,-47.4,,1481,4160
slice_third_pass,vpu_slice,place,39.6,0.0,,,,2910
slice_third_pass,vpu_slice,global route,10.1,0.0,8.1,0,,
slice_third_pass,vpu_slice,detailed route,,,,,0,3016
slice_third_pass,vpu_slice,eco (flavour swaps; extracted),9.1,0.0,4.6,0,0,3016
slice_third_pass,vpu_slice,signoff,7.7,,6.9,,0,
top_second_pass,bluster_vpu,place,13.5,0.0,,,,30186
top_second_pass,bluster_vpu,clock tree,8.3,,-48.0,,,
top_second_pass,bluster_vpu,global route (after hold passes and SS setup),-4.4,,7.3,0,,30384
top_second_pass,bluster_vpu,detailed route (36 passes),-33.8,-1109.7,12.2,,0,30489
top_second_pass,bluster_vpu,eco (flavour swaps; extracted),-2.6,-6.7,-7.0,,0,30489
top_second_pass,bluster_vpu,signoff,-2.6,,-0.6,,113,
slice_fourth_pass,vpu_slice,place,39.6,0.0,,,,2910
slice_fourth_pass,vpu_slice,clock tree,19.5,,5.6,,,
slice_fourth_pass,vpu_slice,global route,6.9,,10.0,0,,
slice_fourth_pass,vpu_slice,detailed route (7 passes),,,,,0,
slice_fourth_pass,vpu_slice,eco (2 swaps; final report),9.5,,5.7,,0,3016
slice_fourth_pass,vpu_slice,signoff,9.5,,7.8,,0,
top_third_pass_trial,bluster_vpu,global route (scratch; after hold passes and SS setup),21.8,,10.0,0,,
top_third_pass_margin15,bluster_vpu,global route (hold margin 15 ps; stopped),3.3,,,0,,
top_third_pass,bluster_vpu,place,24.0,0.0,,,,30172
top_third_pass,bluster_vpu,clock tree,18.0,,-47.9,,,
top_third_pass,bluster_vpu,global route (after hold passes and SS setup),22.0,,11.7,0,,
top_third_pass,bluster_vpu,detailed route (50 passes),-27.3,-397.7,16.8,,2,
top_third_pass,bluster_vpu,eco (flavour swaps; extracted),3.6,0.0,-6.2,,2,30489
top_third_pass,bluster_vpu,signoff,3.6,,-6.2,,2,
top_fourth_pass,bluster_vpu,place,21.3,0.0,,,,30237
top_fourth_pass,bluster_vpu,clock tree,18.4,0.0,-13.4,,,
top_fourth_pass,bluster_vpu,global route (after hold passes with HB cells and SS setup),8.4,0.0,10.3,0,,30392
top_fourth_pass,bluster_vpu,detailed route (74 minutes),-6.3,,9.4,,1,
top_fourth_pass,bluster_vpu,eco (flavour swaps; extracted),5.9,0.0,2.0,,1,30536
top_fourth_pass,bluster_vpu,signoff,5.9,,2.0,,1,
top_fourth_pass_bufx2,bluster_vpu,detailed route (BUFx2 hold buffers; stopped after 4 passes at 3600 markers),,,,,3600,
top_fourth_pass_fix,bluster_vpu,route fix (39 nets; 4 threads),-6.3,,9.4,,0,
top_fourth_pass_fix,bluster_vpu,eco (flavour swaps; extracted),6.0,0.0,2.2,,0,30536
top_slew_eco,bluster_vpu,slew buffers (16 nets; incremental route on 4 threads; extracted before the swaps),-6.2,-6.3,9.5,,0,
top_slew_eco,bluster_vpu,eco (11 flavour swaps; extracted),6.6,0.0,2.0,,0,30538
top_slew_eco,bluster_vpu,signoff,6.6,,2.0,,0,
top_slew_eco_drc_seed2,bluster_vpu,drc second draw of windows (--seed 2),,,,,2,
clean_run,vpu_slice,signoff (028900d and 2225649; lock n/a in the clone),12.5,,5.3,,0,
clean_run,vpu_slice,release (--release; lock compared),12.5,,5.3,,0,
clean_run,bluster_vpu,grt repair passes (size; pin swap; buffer) at 028900d,-18.5,-263.3,16.3,0,,
clean_run,bluster_vpu,grt repair passes (every move but buffer removal; two calls) at 2225649,9.7,0.0,16.3,0,,
clean_run,bluster_vpu,route (0 markers in 18 passes; read before the ECO),-2.6,,5.0,,0,
clean_run,bluster_vpu,eco (15 setup and 10 hold swaps; one hold path with no cell left),5.1,0.0,-0.0,,0,
clean_run,bluster_vpu,signoff (FAIL: slack; hold at FF -0.045 ps),5.1,,-0.0,,0,
clean_run_eco_fix,bluster_vpu,eco passes of 1a52f25 on the build's slew buffer database (scratch),5.1,0.0,2.1,,0,
clean_run,bluster_vpu,eco (15 setup and 11 hold swaps; launching flop u_dma.pack_low_q[20]_reg slower) at 6394e26,5.1,0.0,2.1,,0,
clean_run,bluster_vpu,signoff (PASS: 30 passed) at 6394e26,5.1,,2.1,,0,
clean_run_drc_seed2,bluster_vpu,drc second draw of windows (--seed 2) at 6394e26,,,,,0,
gpl_dangling_probe,bluster_vpu,place (false path on 13 unloaded inputs; scratch; 4 threads),28.1,,,,,
gpl_dangling_probe,bluster_vpu,global route (after the four repair passes; scratch),21.4,0.0,11.6,0,,
release_run,vpu_slice,signoff (PASS: 29 passed; make -j 2 signoff at 6394e26 from an empty build),12.5,,5.3,,0,
release_run,bluster_vpu,global route (after the four repair passes),9.7,0.0,16.3,0,,
release_run,bluster_vpu,detailed route (0 markers in 18 passes; 27 minutes on 8 threads),,,,,0,
release_run,bluster_vpu,eco (15 setup and 11 hold swaps),5.1,0.0,2.1,,0,
release_run,bluster_vpu,signoff (PASS: 30 passed),5.1,,2.1,,0,
release_run,vpu_slice,signoff --release on the same build (PASS: 29 passed),12.5,,5.3,,0,
release_run,bluster_vpu,signoff --release on the same build (PASS: 30 passed),5.1,,2.1,,0,
release_1_1_base,vpu_slice,place (flow of 5c50ee1; placer's worst slack -500 ps),39.6,0.0,,,,
release_1_1_base,bluster_vpu,place (flow of 5c50ee1; placer's worst slack -800 ps),17.4,0.0,,,,
release_1_1_base,bluster_vpu,grt repair passes (hold read outside the flow at FF),9.7,0.0,-4.3,0,,
release_1_1_dev1,vpu_slice,place (unloaded inputs out of timing for global placement),36.0,0.0,,,,
release_1_1_dev1,bluster_vpu,place (unloaded inputs out of timing for global placement),18.0,0.0,,,,
release_1_1_dev1,bluster_vpu,grt repair passes,17.5,0.0,,0,,
release_1_1_dev2,bluster_vpu,grt passes (sink balance; memory clock copies sized at their pins),21.8,0.0,-16.6,0,,
release_1_1_dev3,bluster_vpu,grt passes (copies at the pins as in 1.0; command queue on the hold margin),20.5,0.0,-10.6,0,,
release_1_1_dev4,bluster_vpu,grt passes (copies beside their leaf buffers),18.1,0.0,-13.7,0,,
release_1_1_dev5,bluster_vpu,grt passes (copies from the leaf's parent or the net above),20.8,0.0,-7.4,0,,
release_1_1_dev6,bluster_vpu,grt passes (setup pass keeps the hold buffers to memory inputs),17.4,0.0,9.9,0,,
release_1_1_first,bluster_vpu,detailed route (0 markers in 24 passes; 24 minutes on 8 threads),,,,,0,
release_1_1_first,bluster_vpu,slew buffers (15 nets; incremental route to 0 markers),-6.4,,,,0,
release_1_1_first,bluster_vpu,eco (44 setup swaps; no hold swap),25.0,0.0,6.1,,0,
release_1_1_first,bluster_vpu,signoff --record (FAIL: slack; hold at FF -5.3 ps at scan_in[1]),,,-5.3,,0,
release_1_1,vpu_slice,signoff --record (PASS: 28 passed),5.4,,5.4,,0,
release_1_1,vpu_slice,signoff --release (PASS: 29 passed),5.4,,5.4,,0,
release_1_1,bluster_vpu,grt repair passes (SDC read again with the parasitics; hold read as sign-off reads it),18.0,0.0,9.2,0,,
release_1_1,bluster_vpu,detailed route (0 markers in 25 passes; 28 minutes on 8 threads),,,,,0,
release_1_1,bluster_vpu,slew buffers (13 nets; incremental route to 0 markers),-6.0,,,,0,
release_1_1,bluster_vpu,eco (33 setup swaps; 1 hold swap),25.0,0.0,6.2,,0,
release_1_1,vpu_slice,signoff (PASS: 29 passed; record compared),5.4,,5.4,,0,
release_1_1,bluster_vpu,signoff --record (FAIL: levels; the slice's GDS written again after its last sign-off),25.0,,6.2,,0,
release_1_1,bluster_vpu,signoff --record (PASS: 29 passed),25.0,,6.2,,0,
release_1_1,bluster_vpu,signoff --release (PASS: 30 passed),25.0,,6.2,,0,
release_1_1_clean,bluster_vpu,grt repair passes (clean checkout of 1e2c2ab),18.0,0.0,9.2,0,,
release_1_1_clean,bluster_vpu,eco (33 setup swaps; 1 hold swap),25.0,0.0,6.2,,0,
release_1_1_clean,vpu_slice,signoff (PASS: 29 passed; record compared),5.4,,5.4,,0,
release_1_1_clean,bluster_vpu,signoff (PASS: 30 passed; record compared; make -j 2 signoff 101 min),25.0,,6.2,,0,
release_1_1_clean,vpu_slice,signoff --release (PASS: 29 passed),5.4,,5.4,,0,
release_1_1_clean,bluster_vpu,signoff --release (PASS: 30 passed),25.0,,6.2,,0,
release_1_2,vpu_slice,place,48.1,0.0,,,,2954
release_1_2,vpu_slice,grt repair,22.6,0.0,10.5,0,,
release_1_2,vpu_slice,signoff --record (PASS: 28 passed),17.7,,10.3,,0,
release_1_2,bluster_vpu,place,26.1,0.0,,,,30261
release_1_2,bluster_vpu,grt repair passes,19.8,0.0,9.4,0,,
release_1_2,bluster_vpu,final report,26.7,0.0,6.4,,0,
release_1_2,bluster_vpu,signoff --record (PASS: 29 passed),26.7,,6.4,,0,
release_1_2_clean_0b354d1,vpu_slice,signoff (PASS: 29 passed; record compared; clean checkout of 0b354d1),17.7,,10.3,,0,
release_1_2_clean_0b354d1,bluster_vpu,signoff (PASS: 30 passed; record compared; make -j 2 signoff 118 min),26.7,,6.4,,0,
release_1_2_spare_clock,bluster_vpu,cts (spare flops hung on the tree after it is built),18.0,0.0,-8.9,,,
release_1_2_spare_clock,bluster_vpu,grt repair passes,20.8,0.0,9.3,0,,
release_1_2_spare_clock,bluster_vpu,final report,27.9,0.0,6.5,,0,
release_1_2_spare_clock,bluster_vpu,signoff --record (PASS: 29 passed),27.9,,6.5,,0,
release_1_2_clean,vpu_slice,signoff (PASS: 29 passed; record compared; clean checkout of bad9ffa),17.7,,10.3,,0,
release_1_2_clean,bluster_vpu,grt repair passes (clean checkout of bad9ffa),20.8,0.0,9.3,0,,
release_1_2_clean,bluster_vpu,signoff (PASS: 30 passed; record compared; make -j 2 signoff 114 min),27.9,,6.5,,0,
release_1_2_clean,vpu_slice,signoff --release (PASS: 29 passed),17.7,,10.3,,0,
release_1_2_clean,bluster_vpu,signoff --release (PASS: 30 passed),27.9,,6.5,,0,
release_1_3,bluster_vpu,metal ECO (24 spares on release 1.2's routed top; 46 nets routed on M2 to M5 in two rounds; 0 new router markers),,,,0,0,
release_1_3,bluster_vpu,signoff --record on the working build (29 passed; levels failed on the slice's report before the RTL change),27.9,,6.5,,0,
release_1_3_clean,vpu_slice,signoff (PASS: 29 passed; record compared; clean checkout of c8f7143),17.7,,10.3,,0,
release_1_3_clean,bluster_vpu,signoff (PASS: 31 passed; frozen and record compared; make -j 2 signoff rc=0),27.9,,6.5,,0,
release_1_3_clean,vpu_slice,signoff --release (PASS: 29 passed),17.7,,10.3,,0,
release_1_3_clean,bluster_vpu,signoff --release (PASS: 31 passed; frozen and record compared; next session on the same build),27.9,,6.5,,0,
release_1_4,bluster_vpu,global route repair on the RTL of 56b441c with nothing held (stopped),-23.1,,,0,,
release_1_4,bluster_vpu,global route repair with register outputs within 100 ps held,-22.7,-185.8,11.9,0,,
release_1_4,bluster_vpu,ECO buffer stage of that run (stopped twice at DRT-1231),,,,,,
release_1_4,bluster_vpu,global route repair with register outputs within 300 ps held,8.7,0.0,1.5,0,,
release_1_4,bluster_vpu,detailed route of that run (stopped for the next),,,,,0,
release_1_4,bluster_vpu,global route repair with memory input cones held and 43 branches,24.2,0.0,1.0,0,,
release_1_4,bluster_vpu,detailed route and ECO buffer stage (8 nets),,,,,0,
release_1_4,bluster_vpu,ECO passes and final,25.6,0.0,6.0,,0,4192.9
release_1_4,vpu_slice,signoff (PASS: 29 passed; record compared; slice of release 1.3),17.7,,10.3,,0,
release_1_4,bluster_vpu,signoff --record (PASS: 29 passed; lock compared),25.6,,6.0,,0,4192.9
