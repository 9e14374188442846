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
