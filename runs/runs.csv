run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,area_um2,cells,note
syn-taps3,515e0c5,mpa_part,synthesis,0.110,,,,,660217,29050,TAPS 3 sweep copy; estimated slack
syn-taps4,515e0c5,mpa_part,synthesis,0.066,,,,,697688,32166,TAPS 4 as first written; estimated slack
syn-taps5,515e0c5,mpa_part,synthesis,0.150,,,,,737409,35413,TAPS 5 sweep copy; estimated slack
syn-taps6,515e0c5,mpa_part,synthesis,0.100,,,,,776854,38520,TAPS 6 sweep copy; estimated slack
syn-top1,5e0f5b7,mpa_top,synthesis,0.098,,,,,155880,8037,partitions as black boxes; estimated slack
syn-sky1,5e0f5b7,mpa_top_sky130,synthesis,0.180,,,,,5585991,95277,flat at 12.5 ns; estimated slack; area includes 24 SRAMs
place-1,5e0f5b7,mpa_part,place,0.936,0,-0.623,,,496928,31715,func mode; hold misses are the memories' input hold before any repair
place-1,5e0f5b7,mpa_top,place,-0.476,-4.06,0.197,,,207689,10565,flow mode timed test_mode and scan_en at the func period; func mode +0.090
place-2,3f980b5,mpa_part,place,1.002,0,-0.645,6,,494836,31758,trial global route overflow after rip-up
place-2,3f980b5,mpa_top,place,0.586,0,0.197,9,,204748,10391,trial global route overflow after rip-up
route-1,2624bc0,mpa_part,cts,0.775,0,0.100,,,515337,33221,flow mode with slow and fast loaded
route-1,2624bc0,mpa_part,grt,0.712,0,0.093,0,,517989,33590,
route-1,2624bc0,mpa_part,route,0.750,0,0.089,0,0,517995,33591,router violations 0; antenna 0
route-1,2624bc0,mpa_top,cts,0.415,0,0.050,,,214651,11120,
route-1,2624bc0,mpa_top,grt,0.712,0,0.054,0,,220486,12141,
route-1,2624bc0,mpa_top,route,0.707,0,0.050,0,0,220486,12141,router violations 0; antenna 0
so-slack-1,2624bc0,mpa_part,signoff slack,0.666,0,0.077,,,,,extracted; fast-corner hold at SRAM A_DIN
so-slack-1,2624bc0,mpa_top,signoff slack,0.644,0,0.048,,,,,extracted; fast-corner hold at the beam input register
so-full-1,c142183,mpa_part,signoff (whole),0.666,0,0.077,0,0,517995,29077,SIGNOFF PASS; 28 checks passed; DRC and LVS clean
so-full-1,8adc25f,mpa_top,signoff (whole),0.644,0,0.048,0,0,220490,8047,28 passed; gatesim failed on paths_in_step from random starts (fixed in 23d9ecd); levels failed as the RTL had changed since the partition's run; DRC and LVS clean
route-power-2,d10f569,mpa_part,route,0.554,0,0.081,,,510652,32471,coarse gates on the loader and accumulator controller; idle power 14.2% of full load (16.28 of 114.62 mW)
route-power-2,d10f569,mpa_top,route,0.717,0,0.062,,,219372,11596,input data and pipe stages gated by their valid; bridge core side behind a coarse gate
