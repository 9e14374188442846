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
power-1,41730b6,mpa_top,idle power,,,,,,,,36.8% (55.7 of 151.5 mW) at typical; standard cells only
route-2,bfd3b21,mpa_part,route,0.521,0,0.090,0,0,508150,31928,inferred clock gates; capture rows on read flags
route-2,bfd3b21,mpa_top,route,0.662,0,0.056,4,0,222315,12385,stage-3 column doubled after 12 tracks of overflow
power-2,bfd3b21,mpa_top,idle power,,,,,,,,22.7% (28.4 of 125.2 mW) at typical; standard cells only
so-full-2,5e383df,mpa_part,signoff (whole),0.504,0,0.084,0,0,508150,27524,SIGNOFF PASS; 28 checks passed; DRC and LVS clean; power 15.3 mW
flat-2,5e383df,mpa_top,flat timing,0.425,0,0.073,,,,,func slow setup; fast hold; shift setup +17.023 ns; all four sessions pass
clocks-2,5e383df,mpa_top,flat clocks,,,,,,,,insertion 2.168 ns and skew 0.298 ns at slow; 0.854 and 0.138 ns at fast
outline-2,5e383df,mpa_part,outline,,,,,,,,utilization 55.9% (52.0% without flow-added cells); channels 22.68 um; partition 1609.44 x 861.84 um; die 2492.16 x 3738.42 um
scan-2,5e383df,mpa_top,scan shift,,,,,,,,all 8 partition chains and all 37 top chains shift
so-full-2,1e77693,mpa_top,signoff (whole),0.627,0,0.084,4,0,222310,8045,SIGNOFF PASS; 30 checks passed; DRC and LVS of the 9.3 mm2 die clean; levels pass on the partition's run
route-3,d10f569,mpa_part,route,0.554,0,0.081,,,510652,32471,coarse gates on the loader and accumulator controller
route-3,d10f569,mpa_top,route,0.717,0,0.062,,,219372,11596,input data and pipe stages gated by their valid; bridge core side behind a coarse gate
power-3,d10f569,mpa_top,idle power,,,,,,,,14.2% (16.28 of 114.62 mW) at typical; standard cells only
flat-3,2dfdd02,mpa_top,flat timing,0.427,0,0.075,,,,,func slow setup; fast hold; shift setup +17.044 ns; all four sessions pass
clocks-3,2dfdd02,mpa_top,flat clocks,,,,,,,,insertion 2.789 ns and skew 0.352 ns at slow; 1.090 and 0.158 ns at fast
outline-3,2dfdd02,mpa_part,outline,,,,,,,,FAIL: utilization 56.05% (52.1% without flow-added cells) against 53% within 3 points; channels 22.68 um
scan-3,2dfdd02,mpa_top,scan shift,,,,,,,,all 8 partition chains and all 37 top chains shift
four-state-3,2dfdd02,mpa_top,four-state,,,,,,,,no control output unknown after reset; 2425 samples
so-sky130-2,47d179e,mpa_top_sky130,signoff (function),,,,,,,88788,bench and gate simulation of the synthesized netlist pass at 12.5 ns (nine runs from three random starts and all ones); final netlist open (synthesis-only)
so-full-3,2dfdd02,mpa_part,signoff (whole),0.495,0,0.092,0,0,510652,27514,SIGNOFF PASS; 28 checks passed; DRC and LVS clean; IR 0.057%; power 13.4 mW
so-full-3,2dfdd02,mpa_top,signoff (whole),0.648,0,0.077,4,0,219370,7337,SIGNOFF PASS; 30 checks passed, levels included; DRC and LVS clean; IR 0.098%
route-4,34d7e03,mpa_part,cts,0.649,0,0.100,,,506546,31785,core sized for 52.5% of route-3's routed cells; width for the smallest 3:2 die
route-4,34d7e03,mpa_part,grt,0.743,0,0.073,1,,509649,32150,
route-4,34d7e03,mpa_part,route,0.782,0,0.058,,0,509649,32150,router violations 0; antenna 0; 1875.84 x 790.02 um
route-4,34d7e03,mpa_top,cts,0.439,0,0.051,,,209411,10279,340 um strip; cfg_ copies beside the partitions; regions with their unnamed gates
route-4,34d7e03,mpa_top,grt,0.781,0,0.067,6,,218867,11594,one track over on six gcell edges at the mixer's south edge
route-4,34d7e03,mpa_top,route,0.823,0,0.056,,0,218873,11595,router violations 0; antenna 0; 2276.16 x 3413.34 um
cut-1,74bb758,mpa_top,cut demand,,,,,,,,636 nets across the worst cut (y = 1945 um); 287 um of strip at 70% use
outline-4,74bb758,mpa_part,outline,,,,,,,,utilization 52.42% (window 52% to 53%); channels 22.68 um; partition 1481951 um2; die 7769308 um2
four-state-4,74bb758,mpa_top,four-state,,,,,,,,no control output unknown after reset; 2425 samples
memory-1,74bb758,mpa_top,memory checks,,,,,,,,all ten runs pass with the bound memory-pin checkers
scan-4,74bb758,mpa_top,scan shift,,,,,,,,all 8 partition chains and all 37 top chains shift
flat-4,74bb758,mpa_top,flat timing,0.664,0,0.063,,,,,func slow setup; fast hold; shift setup +16.652 ns; all four sessions pass
clocks-4,74bb758,mpa_top,flat clocks,,,,,,,,insertion 2.578 ns and skew 0.478 ns at slow; 1.003 and 0.162 ns at fast
power-5,74bb758,mpa_top,idle power,,,,,,,,14.75% (13.900 of 94.213 mW) at slow; 14.64% (16.739 of 114.310 mW) at typical; standard cells only
density-1,c636b89,mpa_top,current density,,,,,,,,worst 0.199 of the DC limit (mpa_top VSS Metal1 cell pin); 0.141 on the grid's own wires; both nets at both levels
so-full-4,74bb758,mpa_part,signoff (whole),0.736,0,0.058,1,0,509649,27514,SIGNOFF PASS; 29 checks passed; DRC and LVS clean; IR 0.060%; power 13.5 mW; die 1.482 mm2
so-full-4,c636b89,mpa_top,signoff (whole),0.803,0,0.077,6,0,218873,7337,SIGNOFF PASS; 30 checks passed, levels and die-area goals included; DRC and LVS clean; IR 0.133%; mutants 29 of 30 and 20 of 20
so-sky130-3,c636b89,mpa_top_sky130,signoff (scope),,,,,,,88788,SIGNOFF PARTIAL by design: lock design bench size structure crossings equiv gatesim rtl pass on the unplaced database; early run passes sdc constrained exceptions
clean-1,4c609e1,all,make signoff (clean checkout),,,,,,,,exit 0 in 61 min 54 s; both levels SIGNOFF PASS with record compared; sky130 scope and early run PARTIAL with nothing failing; every project check passes; figures equal so-full-4
ci-5,3d22e38,all,.ci/run (clean clone),,,,,,,,passed in 8 min 10 s with an empty HOME; the memory-pin checks joined make ci after it
ci-6,ecba0ba,all,.ci/run (clean clone),,,,,,,,passed with an empty HOME, memory-pin checks included
clocks-5,1839623,mpa_top,flat clocks,,,,,,,,route-4 views; insertion 2.578 ns and skew 0.478 ns at slow; 1.572 and 0.281 at typical; 1.003 and 0.162 at fast; pclk insertion 0.287 0.180 0.117 ns
ports-1,1839623,all,port record,,,,,,,,route-4 netlists; 12 memories in the chip (8 tap 4 accumulator); 50 wrapper clock gates and 536 inferred; 9 sync_cell pairs; 4 APB reset flops outside a wrapper
views-1,1839623,all,views read-back,,,,,,,,route-4 views; every read passes; 3 slack comparisons fail the 50 ps bar (partition setup -72 ps; top setup -85 ps; top shift +100 ps) from the router's extraction
route-5,1acd244,mpa_top,grt,,,,12,,,,reset synchronizers behind reset_sync_cell; first route 7; route stage refused (limit 10); edge density 0.64 to 0.74 outside the mixer
route-5-fill,1acd244,mpa_top,grt,,,,10,,,,regions sized for 45% fill; first route 14; not pursued
route-5-strip,1acd244,mpa_top,grt,,,,29,,,,west strip 350 um (die 2284.32 x 3424.68 um); first route 13; not pursued
route-6,b9cb6fe,mpa_top,route,0.847,0,0.047,3,0,220446,11651,new cells join the region of their loads; electrical failed (input1747/X 438.7 fF against 300)
route-7,6087efc,mpa_top,grt,,,,1,,,,joins only within 30 um of a region; first route 2
route-8,f51c201,mpa_top,route,0.734,0,0.079,1,0,220486,11558,same layout as route-7; sign-off antenna failed (net296 Metal4 ratio 303.35 at u_part1/scan_in[7])
route-9,bab4400,mpa_top,route,0.853,0,0.074,0,0,220566,11558,diodes join the region beside their pin; antenna electrical slack pass (setup 0.864 hold 0.080)
route-10,f40ba30,mpa_top,grt,,,,1,,,,views with the LEF's via resistance and straps at 75.6 um; first route 5; overflow on a strap column (capacity 13)
route-11,f40ba30,mpa_top,route,0.347,0,0.056,0,0,218031,11523,TopMetal1 straps at 151.2 um; first route 2; flow worst is scan_en into u_part3 in the layout mode
so-full-5,f40ba30,mpa_part,signoff (whole),0.736,0,0.058,1,0,509649,27514,SIGNOFF PASS; 29 checks; recorded; figures as so-full-4
so-full-5,f40ba30,mpa_top,signoff (whole),0.834,0,0.088,0,0,218031,7337,SIGNOFF PASS; 30 checks with levels and goals; recorded; IR 0.197%; port skew 0.2999 ns; mutants 29 of 30 and 20 of 20
scan-5,f40ba30,all,scan shift,,,,,,,,route-11; 8 partition chains and 37 top chains shifted; pass
four-state-5,f40ba30,mpa_top,four-state,,,,,,,,2425 samples; 240 and 242 drives; pass
memory-2,f40ba30,mpa_top,memory checks,,,,,,,,ten runs with 12 bound checkers each; pass
outline-5,f40ba30,mpa_part,outline,,,,,,,,52.42% routed; channels 22.68 um; pass
ports-2,f40ba30,all,port record,,,,,,,,route-11 netlists; reset_sync_cell 2 pairs at the top; counts as ports-1 otherwise
cut-2,f40ba30,mpa_top,cut demand,,,,,,,,worst cut y 1505.0 um; 603 nets; 272 um at 70% use
antenna-strict-1,f40ba30,mpa_top,strict antenna deck,,,,,0,,,the kit's antenna deck without diode credit through higher metal on the top GDS with partitions; 0 markers; 14 min 41 s; 2.8 GB
density-2,f40ba30,mpa_top,current density,,,,,,,,worst 0.287 of the DC limit (mpa_top VDD Metal1 cell pin)
views-2,a860c42,all,views read-back,,,,,,,,hand-off SPEF from OpenROAD's extractor; every read passes; slacks equal sign-off's within 0.3 ps
flat-5,a860c42,mpa_top,flat timing,0.736,,0.069,,,,,setup 0.736 ns (func slow); hold 0.069 ns (func fast); crossings 0.860 ns setup
clocks-6,a860c42,mpa_top,flat clocks,,,,,,,,insertion 2.729 ns and skew 0.557 ns at slow; 1.693 and 0.325 at typical; 1.104 and 0.192 at fast; pclk 0.307 0.194 0.128 ns
power-6,a860c42,mpa_top,idle power,,,,,,,,14.68% (13.701 of 93.315 mW) at slow; standard cells only
ci-7,fd3c037,all,.ci/run (clean clone),,,,,,,,passed in 6 min 13 s with an empty HOME
release-1,c344225,mpa_part,make signoff (clean checkout),0.736,0,0.058,1,0,509649,27514,SIGNOFF PASS; 29 checks; record compared
release-1,c344225,mpa_top,make signoff (clean checkout),0.834,0,0.088,0,0,218031,7337,SIGNOFF PASS; 30 checks with levels goals and record; port skew 0.2999 ns
release-1,c344225,mpa_top_sky130,make signoff (clean checkout),,,,,,,89240,SIGNOFF PARTIAL by design; scope and early run pass; lock compared
release-1,c344225,all,make signoff (clean checkout),,,,,,,,exit 0 in 59 min 27 s; every project check passes with the figures of so-full-5 flat-5 clocks-6 power-6 density-2 views-2
release-1,c344225,mpa_part,signoff --release,0.736,0,0.058,,0,509649,27514,SIGNOFF PASS; 30 checks with lock and record; extra DRC rules left out at a release over 10000 cells
release-1,c344225,mpa_top,signoff --release,0.834,0,0.088,,0,218031,7337,SIGNOFF PASS; 31 checks with lock levels goals and record; make release exit 0 in 13 min 25 s
floorplan-1,c344225,all,floorplan check,,,,,,,,make check-floorplan on the placed databases of release-1; partition and top pass
clocks-7,4f4d62a,all,flat clocks,,,,,,,,port registers from their level's mean at release 1.0's views: top +0.2999 ns slow (u_beam_input.sample_data[53]) +0.171 typical +0.094 fast; partition 0.090 ns
sky130-buffer-1,747fa27,mpa_top_sky130,buffering and signoff --only,1.448,,0.034,,,,89959,estimates at 80 MHz (ss_100C_1v60; typical memory; ideal clocks; no wires); was -5.689 ns; scope 9 of 9 and early run pass
eco-1,aeec12b,mpa_part_eco1,ECO netlist route and repair,0.780,0,0.054,0,0,509750,32151,flow figures; 165 cells added and 166 removed; repair round added 2 fanout buffers; 11 s
so-eco1-1,aeec12b,mpa_part_eco1,signoff (layout groups),0.736,0,0.058,,0,509736,,electrical failed: valid_at[11] fanout 11 and 9 over 8 before the repair round ran repair_design; frozen listed 166 removed gates
so-eco1-2,aeec12b,mpa_part_eco1,signoff --record,0.736,0,0.058,,0,509750,27438,SIGNOFF PASS; 30 checks; 167 added 166 removed 0 moved 0 resized; 443 nets rerouted
so-eco1-top-1,aeec12b,mpa_top_eco1,signoff,0.834,0,0.088,,,218031,7337,frozen refused a start equal to the final DEF; power ir drc lvs had no ECO partition run yet
bench-r10-1,53082b3,mpa_part_eco1,release 1.0 bench on the ECO netlist,,,,,,,,9 of 11 runs fail; every mismatch is 0x800 seen as 0x801; idle and collisions pass; same on the routed netlist
eco1-checks-1,d0080bc,all,project checks on the ECO layouts,0.736,,0.069,,,,,flat timing; idle 14.67% slow; port register +0.2999 ns; utilization 52.43%; views-readback failed against release 1.0's runs as expected
so-eco1-top-2,aeec12b,mpa_top_eco1,signoff --record,0.834,0,0.088,,0,218031,7337,SIGNOFF PASS; 31 checks; frozen from the released top's routed netlist; figures equal release 1.0's top
antenna-strict-2,4072d33,mpa_top_eco1,strict antenna deck,,,,,0,,,the kit's antenna deck without diode credit through higher metal on release 1.1's top GDS (equal to release-1.1's); 0 markers; 24 min 33 s
release-1.1,4072d33,mpa_part,make signoff (clean checkout),0.736,0,0.058,,0,509649,27514,SIGNOFF PASS; 30 checks with lock and record; figures equal release-1
release-1.1,4072d33,mpa_top,make signoff (clean checkout),0.834,0,0.088,,0,218031,7337,SIGNOFF PASS; 31 checks with lock levels goals and record; figures equal release-1
release-1.1,4072d33,mpa_part_eco1,make signoff (clean checkout),0.736,0,0.058,,0,509750,27438,SIGNOFF PASS; 31 checks with lock frozen goals and record; 167 added 166 removed 0 moved 0 resized; 443 nets rerouted
release-1.1,4072d33,mpa_top_eco1,make signoff (clean checkout),0.834,0,0.088,,0,218031,7337,SIGNOFF PASS; 32 checks with lock frozen levels goals and record
release-1.1,4072d33,mpa_top_sky130,make signoff (clean checkout),1.448,,0.034,,,,89959,SIGNOFF PARTIAL by design; scope and early run pass on the buffered netlist; timing estimates from make sky130-timing
release-1.1,4072d33,all,make signoff (clean checkout),,,,,,,,exit 0 in 81 min 0 s; every project check passes on both releases; ECO idle 14.67% flat 0.736/0.069 port register 0.2999 ns utilization 52.43% density 0.287
release-1.1,4072d33,mpa_part_eco1,signoff --release,0.736,0,0.058,,0,509750,27438,SIGNOFF PASS; 31 checks with lock frozen goals and record; extra DRC rules left out at a release over 10000 cells
release-1.1,4072d33,mpa_top_eco1,signoff --release,0.834,0,0.088,,0,218031,7337,SIGNOFF PASS; 32 checks; make release on all four configurations exit 0 in 28 min 21 s (mpa_part 30 and mpa_top 31 checks pass too)
ci-8,4072d33,all,.ci/run (clean clone),,,,,,,,passed in 19 min 39 s with an empty HOME; run at low priority beside release-1.1
ci-9,3340b64,all,.ci/run (clean clone),,,,,,,,passed in 9 min 46 s with an empty HOME; the lock check is N/A in the clone; in the working tree the lock passes and the bench passes 15 of 15 (top) and 14 of 14 (partition)
power-10,4072d33,mpa_top,idle power by unit,,,,,,,,release 1.1's final netlists split by unit and class: 14.67% (13.706 of 93.391 mW) at slow; memories 9.221 idle and 7.146 workload; tables in the specification's section Power
power-11,,mpa_top,idle power (trial),,,,,,,,uncommitted tree; first trial of the power plan on release 1.1's core with the beam register on 8 gates: 10.64% (8.84 of 83.05 mW) at slow; memories 3.06 and 0.02 mW; files not kept
outline-20,,mpa_part,route (trial),,,,,,501104,,trial layout of an uncommitted tree of release 2.0's RTL at 4 threads on release 1.1's core; its routed cell area sizes release 2.0's core
top-beside-1,eca25f4,mpa_top,global route,,,,0,,,,beside columns at least 440 um: 0 tracks over; at 520 um 4 tracks; both at 8 threads with the beam register on 24 gates
unit-1,6f780be,mpa_part,unit benches,,,,,,,,quiet_dump and clean_snapshot pass 3 seeds each; fail on bad copies (cfg_go without quiet_slot; snap_live tied 0; wipe term out of the correlator's gate enable)
layout-20,eca25f4,mpa_part,route,0.645,0,0.067,,0,502288,30960,router's extraction; utilization 52.57%; core 1841.28 x 763.56 um
layout-20,eca25f4,mpa_top,route,0.552,0,0.095,0,0,219985,11556,router's extraction; die 2264.16 x 3394.44 um; a second build in another folder gave the same DEF
power-12,eca25f4,mpa_top,idle power,,,,,,,,layout-20: 10.52% (8.709 of 82.791 mW) at slow; 10.44% (10.385 of 99.431 mW) at typical; memories 3.061 and 0.019 mW at slow; PASS
power-13,4072d33,mpa_top,idle power,,,,,,,,release 1.1 rebuilt: 14.67% (13.704 of 93.387 mW) at slow; FAIL on all three release 2.0 limits (check seen to fail)
clocks-20,eca25f4,mpa_top,flat clocks,,,,,,,,layout-20: skew 0.449 insertion 2.779 ns at slow; farthest port register 0.2275 ns (u_part0/drive_data[11]); PASS at 0.28 ns
flat-20,eca25f4,mpa_top,flat timing,0.736,,0.088,,,,,layout-20: func and shift at slow and fast; crossing setup 0.860 hold 0.158; PASS
scan-20,eca25f4,all,scan shift,,,,,,,,layout-20: 8 partition chains (463 or 464 flops) and 37 top chains pass
cut-20,eca25f4,mpa_top,cut demand,,,,,,,,layout-20: worst cut y 1925.0 um with 637 nets; 288 um of strip needed at 70% use
so-20,eca25f4,mpa_part,signoff --record,0.678,0,0.067,,0,502288,26191,SIGNOFF PASS; 29 checks with goals (power_mw 10.816 standard cells 10.621); mutants 27/30 18/20; coverage 100/100; IR 0.037%
so-20,eca25f4,mpa_top,signoff --record,0.751,0,0.097,,0,219985,7262,SIGNOFF PASS; 30 checks with levels and goals (power_mw 51.381); mutants 29/30 18/20; coverage 98.6/98.5; IR 0.373% at the west edge y 1950 um
so-20,eca25f4,mpa_top_sky130,signoff scope and early run,1.181,,0.034,,,,89464,SIGNOFF PARTIAL by design; bench 15 of 15 gatesim 22 of 22; timing estimate at 80 MHz from make sky130-timing
density-20,eca25f4,all,current density,,,,,,,,so-20: 0.340 of the limit at worst (Metal1 pin of a clock leaf buffer at the top's west edge); PASS
views-20,eca25f4,all,views readback,,,,,,,,layout-20 views against so-20: every view reads back; slacks equal within 2 ps; PASS
clocks-21,4072d33,mpa_top,flat clocks,,,,,,,,release 1.1's views rebuilt: beam input register +0.2999 ns at slow against 0.28 ns; FAIL (check seen to fail)
ir-21,4072d33,mpa_top,signoff --only ir,,,,,,,,release 1.1's top run again for the drop map: 0.197% VDD at a beam gate's leaf buffer (14.4 1957.6); 0.151% VSS
unit-2,6f780be,mpa_part,unit benches on mutants,,,,,,,,the top's two control survivors made in RTL copies: clean_snapshot fails on any_step inverted in snapshot_dirty and quiet_dump on ~quiet_step[0] held at 0; 3 seeds each
power-14,eca25f4,mpa_top,idle power (three corners),,,,,,,,layout-20 with the fast corner added: fast 10.35% (12.559 of 121.312 mW) memories 3.684 and 0.017 mW; slow and typical equal power-12
antenna-strict-3,eca25f4,mpa_top,strict antenna deck,,,,,0,,,the kit's antenna deck without diode credit through higher metal on layout-20's top GDS with the partitions merged; 0 markers in 31 rules; 19 min 53 s and 2.6 GB
ci-10,7a98ea3,all,.ci/run (clean clone),,,,,,,,FAIL in ci-structure: the three memories' A_REN is a gate of the A_MEN and A_WEN registers and the check took only buffers; run niced beside release-2.0's first try
structure-20,7a98ea3,mpa_part,reset structure,,,,,,,,the check now walks each memory pin's cone through logic: 220 registers 0 misses on ci-10's placed netlist; fails on copies with rst_n on A_REN's gate and with an asynchronously reset register in its cone
release-2.0,5e7d501,mpa_part,make signoff (clean checkout),0.678,0,0.067,,0,502288,26191,SIGNOFF PASS; 30 checks with lock goals and record; routed DEF equals layout-20's; power_mw 10.816
release-2.0,5e7d501,mpa_top,make signoff (clean checkout),0.751,0,0.097,0,0,219985,7262,SIGNOFF PASS; 31 checks with lock levels goals and record; routed DEF equals layout-20's; power_mw 51.381
release-2.0,5e7d501,mpa_top_sky130,make signoff (clean checkout),1.181,,0.034,,,,89464,SIGNOFF PARTIAL by design; scope and early run pass on the buffered netlist; timing estimates from make sky130-timing
release-2.0,5e7d501,all,make signoff (clean checkout),,,,,,,,exit 0 in 76 min 45 s; every project check passes; idle 10.52% (8.709 of 82.791 mW) at slow; flat 0.736/0.088; port register 0.2275 ns; utilization 52.57%
release-2.0,5e7d501,mpa_part,signoff --release,0.678,0,0.067,,0,502288,26191,SIGNOFF PASS; 30 checks with lock goals and record; extra DRC rules left out at a release over 10000 cells
release-2.0,5e7d501,mpa_top,signoff --release,0.751,0,0.097,,0,219985,7262,SIGNOFF PASS; 31 checks; make release exit 0 in 22 min 38 s
ci-11,55a745f,all,.ci/run (clean clone),,,,,,,,passed in 15 min 30 s with an empty HOME; the lock check is N/A in the clone; reset structure 220 and 49 registers 0 misses
spare-est-1,efef12a,none,static timing of a two-cell netlist,,,,,,,,slow Liberty: sg13g2_nand2_1 0.512 ns at 55 fF and 0.817 ns at 100 fF; sg13g2_buf_4 0.273 and 0.331 ns; a free-clock sg13g2_dfrbpq_1 draws 6.25 uW at 137.5 MHz
layout-21,efef12a,mpa_part,route,0.829,0,0.046,0,0,509159,31458,spares placed (16 clusters); partition delay stage at the tree stage added no cell; working tree between efef12a and b19c1d9
layout-21,efef12a,mpa_top,route,0.783,0,0.088,0,0,218278,11346,10 spare clusters; make flat-clocks failed: u_part3 drive_data[17] 0.3586 ns before the top's mean (limit 0.28)
spare-report-1,efef12a,all,make spare-report,,,,,,,,passes on layout-21; partition largest distance 595 um (560 without port buffers); top 2292 um at the east port column (410 without port buffers)
spare-report-2,efef12a,mpa_part,make spare-report on a bad copy,,,,,,,,fails as it should: a spare without dont_touch; an input moved to a logic net; a cluster short of one inv_1
layout-22,b19c1d9,mpa_part,route,0.829,0,0.046,0,0,509159,31458,equal to layout-21's partition byte for byte
layout-22,b19c1d9,mpa_top,route,0.648,0,0.093,0,0,218835,11413,partition clock-pin delay stage on the global routes adds one buf_4 to each partition; partitions 0.008 to 0.045 ns before the top's mean once routed
so-21,0f7011c,mpa_part,signoff,0.730,0,0.022,,0,509159,26191,layout-22; SIGNOFF FAIL on record alone before runs/signoff.csv was rewritten by --record; every other check passes; power_mw 11.430
so-21,0f7011c,mpa_top,signoff,0.654,0,0.099,,0,218835,7262,layout-22; every check passes but levels (the partition's run had failed its record); power_mw 53.736; worst setup u_part1 to scan_out[14]
power-15,0f7011c,all,make idle-power,,,,,,,,layout-22: idle 10.499 of 84.871 mW at slow (12.37%); typical 12.597 of 101.961 mW (12.35%); fast not run
spare-report-3,0f7011c,all,make spare-report,,,,,,,,layout-22: partition 336 spares with 96 ties in 16 full clusters; top 210 with 60 in 10; largest distance 595 and 2292 um (port buffers); 560 and 410 um without them
unit-3,410bda7,mpa_part,make unit-tests,,,,,,,,loader_gate passes on rtl for seeds 1 to 3 and fails on all three with cfg_req held at 1 in the loader's gate enable
eco2-route-1,7283060,mpa_part_eco2,eco route,0.825,0,0.046,0,0,509159,31458,dont_touch hold; 191 nets routed again; 35 held nets moved; Metal5 and Via4 changed on 12 nets; O21AI mapped as NAND2 with A2 held at 1 (wrong)
eco2-equiv-1,7283060,mpa_part_eco2,signoff --only frozen equiv,,,,,,,,equiv fails: PCLIP under RTL names has no partner among the spare flops; frozen fails with Via4 and Metal5 held
eco2-equiv-2,7283060,mpa_part_eco2,signoff --only frozen equiv,,,,,,,,equiv fails on cfg_err cfg_rdata[1:0] and PCLIP: the mapper held an O21AI's A2 at 1 where a NAND2 needs 0; fixed in the mapping table
eco2-route-2,7283060,mpa_part_eco2,eco route in a scratch session,,,,,16,,,every held net FIXED: no held wire moved; 16 violations left after 13 min at three spare clusters
eco2-route-3,7283060,mpa_part_eco2,eco route in a scratch session,,,,,15,,,FIXED hold and the wires of nets that only gained pins kept: 15 violations; stopped
eco2-route-4,7283060,mpa_part_eco2,eco route,,,,0,0,,,dont_touch hold and wires of nets that only gained pins kept: the router routed them in whole; 64 held nets moved; Metal5 changed on 17 nets
eco2-route-6,15ce088,mpa_part_eco2,eco route,0.608,0,0.046,0,0,509159,31458,no constant 1 used; NOR2 up to 723 um from first places; sign-off record setup 0.495 ns
eco2-route-5,4279327,mpa_part_eco2,eco route,0.810,0,0.046,0,0,509159,31458,the stage: 83 patch cells on 13 clusters; 186 changed nets (83 new); 69 held nets with moved segments; 0 violations; 0 antenna violations
so-eco2,4279327,mpa_part_eco2,signoff --record (partial),0.733,0,0.023,,,509159,26141,frozen equiv goals slack power lvs antenna pass; cells added removed moved resized 0; 262 nets with other wires; power_mw 11.484
so-eco2,4279327,mpa_top_eco2,signoff --record (partial),0.654,0,0.089,,,218835,7262,frozen slack power pass; levels fails on the partial partition run; power_mw 53.953
release-2.1,0f7011c,all,make signoff (clean checkout),,,,,,,,exit 2 after 107 min 49 s: every sign-off run passes (mpa_part 30 checks and mpa_top 31 with lock goals and record); every project check passes but views-readback (a NULL net looked up for each spare's open output)
readback-21,aa2f9b7,all,make views-readback on release-2.1's databases,,,,,,,,passes with spare outputs counted as dangling (67 s in the release clone; a first rerun there ran the old script and failed)
ci-12,e56387f,all,.ci/run (clean clone),,,,,,,,failed in check-floorplan-mpa_part after 22 min 23 s: 32 spare flops taken as flops missed by scan replacement
ci-13,afbb4ce,all,.ci/run (clean clone),,,,,,,,passed in 33 min 45 s with an empty HOME beside two release runs (niced)
release-2.1,0f7011c,mpa_part,signoff --release,0.730,0,0.022,,0,509159,26191,SIGNOFF PASS; 30 checks with lock goals and record
release-2.1,0f7011c,mpa_top,signoff --release,0.654,0,0.099,,0,218835,7262,SIGNOFF PASS; 31 checks; make release exit 0 in 42 min 11 s
release-2.2,aa2f9b7,mpa_part,make signoff (clean checkout),0.730,0,0.022,,0,509159,26191,SIGNOFF PASS; 30 checks; release 2.1's layout byte for byte
release-2.2,aa2f9b7,mpa_top,make signoff (clean checkout),0.654,0,0.099,,0,218835,7262,SIGNOFF PASS; 31 checks
release-2.2,aa2f9b7,mpa_part_eco2,make signoff (clean checkout),0.733,0,0.023,,0,509159,26141,SIGNOFF FAIL on record alone (timed_endpoints not recorded); frozen equiv drc lvs mutants 28/30 18/20 coverage 100/100 pass; 255 nets with other wires
release-2.2,aa2f9b7,mpa_top_eco2,make signoff (clean checkout),0.654,0,0.089,,0,218835,7262,SIGNOFF FAIL on levels and record (the same missing figure); every other check passes; power_mw 53.953
release-2.2-eco,c16bd6f,mpa_part_eco2,signoff --release,0.733,0,0.023,,0,509159,26141,SIGNOFF PASS 31 checks with the record fixed; on the working build whose ECO layout equals release-2.2's byte for byte
so-eco2-2,c16bd6f,mpa_part_eco2,signoff,0.733,0,0.023,,0,509159,26141,SIGNOFF PASS 31 checks with lock goals and record; every check of release-2.2's run again with the record fixed; on the working build (ECO layout equal to release-2.2's)
release-2.2-eco,c16bd6f,mpa_top_eco2,signoff --release,0.654,0,0.089,,0,218835,7262,SIGNOFF PASS 32 checks with levels and record; on the working build (top and ECO partition equal to release-2.2's)
m625-1,fbe35b4,mpa_part_eco2,signoff --only timing (CORE_PERIOD 6.250),-0.289,-7.312,0.023,,,509159,,release-2.2's ECO partition at 6.250 ns: 108 of 8013 endpoints miss (27 FIR operand selects from mix_valid_q and mix_switch_q; 23 gain selects from valid_at; 48 correlator history to snapshot and integrator; 9 FIR and gain sums; 1 accumulator write data)
m625-1,fbe35b4,mpa_top_eco2,signoff --only timing (CORE_PERIOD 6.250),-0.207,-0.292,0.089,,,218835,,3 of 4771 endpoints miss (u_mix12 pre1_q to word_q[5]); the partition view's minimum period 6.615 ns
merge-equiv-1,efb9e07,mpa_part,equivalence of synthesized netlists,,,,,,,,ECO 2 merged into the RTL: merged netlist against release 2.2's ECO RTL and ECO netlist against the merged RTL; both EQUIVALENT (registers free from power-up; scan_en 0)
merge-bench-1,efb9e07,mpa_part,signoff --only lock design bench gatesim coverage mutants equiv rtl,,,,,,,,merged RTL: bench 15/15 with clip_status; gatesim 12 runs on the synthesized netlist pass; coverage and mutants pass; the final-netlist items failed as expected on release 2.1's layout (no PCLIP: cfg_err and cfg_rdata[1:0] differ)
layout-23,e0fb4a9,mpa_part,route (working tree),0.112,0,0.102,0,0,526742,32701,first layout at 6.250 ns; hold margin 0.15; utilization 53.9% over the window
timing-23,e0fb4a9,mpa_part,signoff --only timing at both grades,0.098,0,0.073,,,526742,,layout-23: fast grade +0.098 (gain products); standard grade +0.446 on the cfg_rdata[28] port path (answer register 1 mm from its pin); loading paths of the answer registers keep 1.69 ns at 6.250 ns
layout-24,e0fb4a9,mpa_part,route (working tree),0.216,0,0.105,0,0,521108,32159,answer registers fenced at the west edge; FIR partial sums trimmed to their live bits; 53.5%
layout-25,e0fb4a9,mpa_part,route (working tree),0.198,0,0.070,0,0,514883,31539,memory constant pins share ties within 30 um (616 to 138); hold margin 0.1 with 0.05 ns more on input ports in the layout mode; 53.04%
timing-25,e0fb4a9,mpa_part,signoff --only timing at both grades,0.148,0,0.072,,,514883,,layout-25: fast grade +0.148 ns setup +0.072 ns hold; standard grade +0.916 ns
layout-26,e0fb4a9,mpa_part,route (working tree),0.132,0,0.060,0,0,514756,31452,ties shared within 100 um (81 kept); 53.03%
layout-27,e0fb4a9,mpa_part,route (working tree),0.220,0,0.086,0,0,518131,31551,synthesis at 7.272 ns: the repair at 6.250 ns added more than synthesis saved; 53.3%; not taken
layout-28,e0fb4a9,mpa_part,route (working tree),0.132,0,0.052,0,0,517024,31578,scan_en without setup in the layout mode: 30-level enable tree; 53.2%; not taken
layout-29,9f26d5e,mpa_part,route,0.211,0,0.057,0,0,513658,31209,scan-enable tree of 601 buffers in 4 levels before repair (821 after it); 52.95%; scan-shift refused its netlist (a buffer and its net shared a name)
layout-30,6a54aea,mpa_part,route,0.211,0,0.057,0,0,513658,31209,as layout-29 with the tree's nets renamed
layout-30,6a54aea,mpa_top,route,0.645,0,0.049,0,0,225519,11941,top on layout-30's partition views
density-eco2,fbe35b4,mpa_part_eco2,make current-density on release-2.2's ECO sign-off run,,,,,,,,worst 0.135 of the kit's limit (VSS Metal1 at clkbuf_1_0_0_clk); not run in release 2.2
top-exp-1,6a54aea,mpa_top,cts (working tree),,,,,,,,the top's tree with no skew on purpose: the same tree as layout-30 (skew 757 ps at the tree stage)
top-exp-2,6a54aea,mpa_top,route (working tree),0.466,0,0.073,0,0,225376,11938,the top's tree built without regard to its data paths: tree skew 565 ps; routed register spread 0.502 ns
top-exp-3,4224e17,all,route and make flat-clocks,0.466,0,0.073,0,0,225376,11938,the same through the tree hook; the partition's tree equal byte for byte; flat clocks PASS: skew 0.514 ns; port register 0.263 ns
layout-31,4224e17,mpa_part,route,0.211,0,0.057,0,0,513658,31209,released layout; equal to layout-29's partition byte for byte; 52.95%
layout-31,4224e17,mpa_top,route,0.466,0,0.073,0,0,225376,11938,released layout
rec-31,8f2c8b4,mpa_part,signoff --only design bench size placement routing power timing goals --record,0.732,0,0.054,,,513658,26646,power_mw 11.542 (standard cells 11.347); worst setup the drive_data[23] port path
rec-31,8f2c8b4,mpa_part_f160,signoff --only ... --record,0.117,0,0.054,,,513658,26646,power_mw 12.787 (12.580); worst setup u_path0.fir_out[5] to right_high[21]
rec-31,8f2c8b4,mpa_top,signoff --only ... --record,1.289,0,0.104,,,225376,7280,power_mw 54.315 with the partition's standard-grade run named (a first record took the fast grade's run: 59.295)
rec-31,8f2c8b4,mpa_top_f160,signoff --only ... --record,0.507,0,0.104,,,225376,7280,power_mw 60.207
so-31,8f2c8b4,mpa_part,signoff (clone without the lock),0.732,0,0.054,,0,513658,26646,SIGNOFF PASS 29 checks; mutants 27/30 17/20; coverage 100/100; IR 0.044%
so-31,8f2c8b4,mpa_part_f160,signoff (clone without the lock),0.117,0,0.054,,0,513658,26646,SIGNOFF PASS 29 checks; IR 0.051%
checks-31,8f2c8b4,all,make signoff-checks (clone),,,,,,,,scan-shift four-state memory-checks unit-tests flat-timing flat-clocks check-outline idle-power sky130-timing spare-report flat-timing-f160 flat-clocks-f160 pass; idle 10.182 of 86.288 mW 11.80%; the rest stopped for the release run
unit-4,b8edf71,mpa_part,make unit-tests (retime_lockstep),,,,,,,,passes on seeds 1 to 3 (clamp and FIR saturation at both signs; 164 to 171 windows); fails on gain_minus from valid_at[8] and on lag signs from entries 6+2l and 7+2l
equiv-30,4224e17,mpa_part,equivalence of 3.0's netlist with the merged RTL of efb9e07,,,,,,,,INCONCLUSIVE in both directions from the reset (budget of 3600 s); settled mode: 545 registers without a partner
memcheck-1,a89b299,mpa_part,make memory-checks,,,,,,,,new rule on the accumulator memory's idle pins: 12 runs pass on the RTL; 9 of 12 fail with cfg_mem_write held at 1 in the address select (the control survivor of so-31)
antenna-strict-1,b8edf71,none,make antenna-strict on a cell and on bad reports,,,,,,,,passes on sg13g2_inv_1 (31 rules, no marker); fails on a report with one Ant.b_Metal2 item and on one without items
ci-14,68f50f1,all,.ci/run (clean clone),,,,,,,,passed in 26 min 13 s with an empty HOME beside release-3.0-try1 (niced)
release-3.0-try1,68f50f1,all,make signoff (clean checkout),,,,,,,,cut off by a machine shutdown after about 4 h: SIGNOFF PASS on mpa_part (30 checks) mpa_part_f160 (30) mpa_top (31) mpa_top_f160 (31) and 12 project checks passed before it; its build was lost and nothing of it is counted
release-3.0-try2,383e7c2,all,make signoff (clean checkout),,,,,,,,exit 2 after 4713 s: every sign-off run (SIGNOFF PASS mpa_part 30 mpa_part_f160 30 mpa_top 31 mpa_top_f160 31; sky130 PARTIAL by design) and project check passed but port-record which failed on the spare clock gates; layouts equal to layout-31 byte for byte
ci-15,5fc232d,all,.ci/run (clean clone),,,,,,,,passed in 13 min 26 s with an empty HOME beside release-3.0 (niced)
release-3.0,5fc232d,mpa_part,make signoff (clean checkout),0.732,0,0.054,,0,513658,26646,SIGNOFF PASS 30 checks; make signoff exit 0 after 3767 s with every project check passing; layouts equal to layout-31 byte for byte; mutants 28/30 18/20; IR 0.044%
release-3.0,5fc232d,mpa_part_f160,make signoff (clean checkout),0.117,0,0.054,,0,513658,26646,SIGNOFF PASS 30 checks; IR 0.051%; power_mw 12.787
release-3.0,5fc232d,mpa_top,make signoff (clean checkout),1.289,0,0.104,,0,225376,7280,SIGNOFF PASS 31 checks; power_mw 54.315; IR 0.290%; idle 11.80% (10.182 of 86.288 mW)
release-3.0,5fc232d,mpa_top_f160,make signoff (clean checkout),0.507,0,0.104,,0,225376,7280,SIGNOFF PASS 31 checks; power_mw 60.207; IR 0.328%; idle 12.18% (11.806 of 96.925 mW); current density 0.381; antenna-strict 0 violations
release-3.0,5fc232d,all,make release (four levels side by side),,,,,,,,SIGNOFF PASS with the release bars: mpa_part 761 s mpa_part_f160 790 s mpa_top 886 s mpa_top_f160 883 s
mutant-fir-1,5ca2395,mpa_part,make memory-checks and make unit-tests on a copy with bit 0 of the shifted high halves inverted,,,,,,,,every run passed: 12 of 12 bench runs and 15 of 15 unit bench runs
mutant-fir-2,b576380,path_eq,make fir-mutant-equiv,,,,,,,,equivalent in both directions from any start state (1.5 s each)
mutant-fir-3,b576380,path_eq,make fir-mutant-equiv FIR_MUTANT_TERM='k == 0',,,,,,,,equivalent in both directions with the fault on tap 0 alone
mutant-fir-4,b576380,path_eq,make fir-mutant-equiv FIR_MUTANT_TERM=256,,,,,,,,not equivalent with the fault on bit 8 (40 points differ); the target failed
equiv-units-1,b576380,path_eq,release 2.2's unit against release 3.0's from a reset of two clocks (registers free),,,,,,,,equivalent in 1051 s of a 1200 s budget; 7177 s of processor time (not pinned)
equiv-units-1,b576380,correlator,release 2.2's unit against release 3.0's from a reset of two clocks (registers free),,,,,,,,equivalent in 7.2 s on four cores; 642 outputs
equiv-units-2,b576380,path_eq,make retime-equiv on four cores,,,,,,,,inconclusive: budget of 1200 s ran out (1195 s) with no relation found for release 2.2's fir_sum; netlist against its RTL equivalent in 1.5 s
equiv-units-2,b576380,correlator,make retime-equiv-correlator on four cores,,,,,,,,equivalent in 6.5 s; netlist against its RTL equivalent in 1.9 s; a copy with lag signs from entry 5+2l alone fails (81 points differ)
t512-bench-1,a54f9b2,cfg_loader_t512,make unit-tests UNIT_TESTS=t512_lockstep on the first derivative RTL,,,,,,,,failed on all three seeds: a strobe right after a read slipped its load (gains at t+12) and a read waited three cycles in a strobe train; the bench's word-order and lost-write copies failed as meant
outline-t512,a54f9b2,mpa_part_t512,route (first layout; outline from release 3.0's area less 12768 um2),0.000,0.00,0.054,,,499537,30889,routed cells 499537 um2 at 52.9% on a 1606.56 um core that the search bounded at twice one memory's width chose; the area sizes the outline from then on
layout-t512-1,a54f9b2,mpa_part_t512,route (measured area; search to four widths),0.000,0.00,0.064,,,496071,31062,core 1790.88 x 744.66 um; 52.2%; pins placed from release 3.0's record pass the derivative pin check
layout-t512-2,8ab910d,mpa_part_t512,place and route (final RTL),0.000,0.00,0.065,0,0,496128,30674,placed worst setup +0.221 ns at 6.250 ns with scan flops clock gates OCV and uncertainty; routed setup +0.288 ns in the layout mode; 52.24%
layout-t512-2,8ab910d,mpa_top_t512,route,0.000,0.00,0.102,0,0,227136,12036,die 2213.76 x 3318.84 um; port gate step added no delay cell (worst port gate -0.148 ns from the mean by the global routes' estimate)
t512-bench-2,0d0dd08,cfg_loader_t512,make unit-tests UNIT_TESTS=t512_lockstep,,,,,,,,passed on all three seeds (150000 cycles each); reads answered -5 to +2 cycles against release 3.0; writes in the same cycle
so-t512-1,8ab910d,mpa_part_t512 mpa_part_t512_f160 mpa_top_t512 mpa_top_t512_f160,signoff run on layout-t512-2,,,,,,,,29 and 29 checks passed on the partitions and 29 and 29 on the tops; failed record (no rows yet) and at the tops levels
rec-t512,041896e,mpa_part_t512 mpa_part_t512_f160 mpa_top_t512 mpa_top_t512_f160,signoff run --record on layout-t512-2,,,,,,,,SIGNOFF PASS 29 29 30 30; rows committed in e6af36e and 2d5d728
checks-t512-1,8ab910d,mpa_part_t512 mpa_top_t512,make signoff-checks-t512 and checks-t512 on layout-t512-2,,,,,,,,every check passed but memory-checks which expected 8 checkers where the derivative has 12 like the base (fixed in e6b641b); antenna-strict stopped unfinished
hold-t512,2d5d728,mpa_part_t512,hold into the tap memory's pins at the fast corner from the hand-off netlist and SPEF,,,0.114,,,,,u_loader.ram_wdata[63] to A_DIN[63] with the hold repair margin of 0.1 ns
t512-gate-1,2771c2e,cfg_loader_t512,make unit-tests UNIT_TESTS=t512_gate and copies with the four survivors of the T512 draws,,,,,,,,passes on the RTL for three seeds; fails on each survivor; the strobe_d3 gate survivor was caught by no earlier test
release-3.1-try1,2d5d728,all,make signoff in a clean checkout,,,,,,,,stopped after 43 min: six lanes at once ran out of memory and lost the sign-off run of mpa_part_t512_f160; base layouts equal release 3.0's byte for byte
ci-16,d87a478,all,.ci/run in a clean clone with an empty HOME,,,,,,,,passed in 963 s beside release-3.1
checks-t512-early,1b134f8,mpa_part_t512 mpa_top_t512,make checks-t512 on release-3.1's build to other output folders,,,,,,,,stopped by hand at its idle power step after memory checks flat timing flat clocks and outline passed; the command that stopped it also killed release-3.1's own idle-power-t512 step
idle-power-t512-rerun,1b134f8,mpa_top_t512,make checks-t512 T512_LAYOUT_CHECKS=idle-power on release-3.1's build,,,,,,,,PASS in 755 s: idle 9.649 of workload 86.208 mW (11.19%); typical 11.10% and fast 10.94%
release-3.1,1b134f8,all,make signoff then make release in a clean checkout with an empty HOME,,,,,,,,make signoff exited 2 after 9159 s on the killed idle-power-t512 step alone; SIGNOFF PASS on the eight SG13G2 levels; make release SIGNOFF PASS on all eight; base layouts equal release 3.0's byte for byte
ci-17,a1b5491,all,.ci/run in a clean clone with an empty HOME,,,,,,,,passed in 770 s; coverage judged on the locked bench of mpa_top (lines 98.601% and branches 98.547%) and mpa_top_t512 (98.619% and 98.596%) against 90%; console output of both runs in runs/signoff/ci-17.txt
ci-18,36837ca,all,.ci/run in a clean clone with an empty HOME,,,,,,,,passed in 656 s on a tree that differs from 36837ca's only in the first lines of runs/signoff/ci-17.txt (its header and a lock line since left out); coverage judged as in ci-17 with the same figures (mpa_top 98.601% and 98.547%; mpa_top_t512 98.619% and 98.596%)
power-up-1,45e431a,mpa_top,make power-up in a clean clone (base and derivative),,,,,,,,PASS: 64 of 64 random start states on the base and 64 of 64 on the derivative; console output in runs/checks/power-up.txt
power-up-mutant-1,45e431a,mpa_top,make power-up and make four-state on a copy of rtl/ without the reset of mix_valid_q (mpa_part.sv line 69),,,,,,,,power-up FAIL as it should: 58 of 64 on the base and on the derivative (seeds 6 9 15 42 55 57 show a drive sample with no beam sample behind it); make four-state PASS on the same copy; console output in runs/checks/power-up.txt
power-up-asserts-1,45e431a,mpa_top,make power-up on the unchanged RTL with the design's assertions kept,,,,,,,,FAIL at 50 of 64 seeds with no BENCH FAIL: 276 assertion failures all at the first clk edge (3.636 ns) as check_arm arms in the step of a one-edge power-on reset; the reason the power-up runs leave the assertions out
ci-19,45e431a,all,.ci/run in a clean clone with an empty HOME,,,,,,,,passed in 848 s with make power-up on the base and the derivative (64 of 64 start states each); coverage 98.601% and 98.547% (mpa_top) and 98.619% and 98.596% (mpa_top_t512) against 90%; mutant survivors as in ci-17
mix-valid-reset-1,94186b8,mpa_top,clean clone with line 69 of rtl/mpa_part.sv (mix_valid_q <= '0;) made empty: signoff --only design bench coverage on mpa_top and mpa_top_t512; make memory-checks unit-tests four-state,,,,,,,,all passed: the tests that ran before make power-up do not show the fault
