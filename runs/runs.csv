run,level,stage,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_wns_ps,overflow,drc,runtime_min,record
flow-synth-1,cme_flow,synth,16411,2045.2,,,,,,,26,cme_flow_synth_1.rst
lane-synth-1,cme_lane,synth,26011,3312.2,,,,,,,1.8,cme_lane_synth_1.rst
lane-place-1,cme_lane,repair,26967,3769.1,,-119.0,-234112.8,,,,33,cme_lane_place_1.rst
flow-synth-2,cme_flow,synth,15924,2254.0,,,,,,,1.5,cme_flow_synth_1.rst
lane-place-2,cme_lane,placed,26582,3738.5,53.8,-6.7,-11.7,15.5,0,,11,cme_lane_place_2.rst
flow-place-1,cme_flow,placed,17334,2659.8,50.3,13.1,0.0,15.6,0,,7.1,cme_flow_place_1.rst
flow-place-2,cme_flow,placed,17287,2648.3,48.1,-3.4,-3.4,15.3,0,,8.5,cme_flow_place_1.rst
lane-synth-2,cme_lane,synth,20370,2930.7,,,,,,,1.5,cme_lane_synth_1.rst
lane-place-3,cme_lane,placed,20496,3355.1,53.6,31.7,0.0,15.0,0,,7,lane_contexts_8_place.rst
top-synth-1,cme_top,synth,12312,1606.2,,,,,,,1,cme_top_place_1.rst
top-place-1,cme_top,placed,14901,2057.2,,1.9,0.0,22.2,0,,10.6,cme_top_place_1.rst
top-synth-2,cme_top,synth,16017,2089.5,,,,,,,1,cme_top_place_1.rst
top-place-2,cme_top,placed,18580,2588.6,,-36.0,-120.1,23.1,0,,13,lane_contexts_8_place.rst
lane-place-4,cme_lane,placed,17022,2782.8,,45.5,0.0,15.0,0,,,dispatch_five_flows.rst
lane-cts-1,cme_lane,cts,21425,3223.1,,1.5,0.0,2.2,,,,
lane-grt-1,cme_lane,grt,22414,3330.2,,0.1,0.0,-5.2,0,,,
lane-grt-2,cme_lane,grt,23035,3354.1,,-83.8,-307.1,-3.3,0,,,
lane-route-1,cme_lane,route (not ended),,,,,,,,,,
flow-place-3,cme_flow,placed,17041,2624.7,,-0.2,-0.2,15.5,0,,,
flow-cts-1,cme_flow,cts,20139,2922.1,,3.5,0.0,3.5,,,,
flow-grt-1,cme_flow,grt,20378,2958.0,,1.0,0.0,3.8,0,,,
flow-route-1,cme_flow,route,20378,2958.0,,1.0,0.0,23.6,0,0,53,
flow-signoff-1,cme_flow,signoff,20638,2969.4,74.6,-18.1,-199.7,-1.3,0,0,,cme_flow_signoff_1.rst
top-place-3,cme_top,placed,18643,2587.9,,-32.8,-81.9,23.5,0,,,
lane-place-5,cme_lane,placed,17022,2782.8,,45.5,0.0,15.0,0,,,cme_lane_route_1.rst
lane-tree-fence,cme_lane,tree,18730,3084.6,,-148.3,-14593.4,-72.7,,,,cme_lane_route_1.rst
lane-grt-fence,cme_lane,grt (GRT-0229),,,,,,,5247,,,cme_lane_route_1.rst
lane-cts-3,cme_lane,cts,21470,3226.1,,1.4,0.0,2.2,,,,cme_lane_route_1.rst
lane-grt-3,cme_lane,grt,22285,3300.0,,-100.2,-447.3,-199.8,0,,,cme_lane_route_1.rst
lane-route-2,cme_lane,route,22285,3300.0,,,,,0,0,133,cme_lane_route_1.rst
lane-signoff-1,cme_lane,signoff,22285,3301.5,62.2,18.4,,-113.1,0,0,,cme_lane_route_1.rst
flow-place-4,cme_flow,placed,17077,2630.9,,-3.8,-6.5,11.5,0,,,cme_flow_route_2.rst
flow-cts-2,cme_flow,cts,19347,2826.7,,3.5,0.0,2.9,,,,cme_flow_route_2.rst
flow-grt-2,cme_flow,grt,19832,2886.8,,4.5,0.0,5.1,0,,,cme_flow_route_2.rst
flow-route-2,cme_flow,route (extracted),19832,2886.8,,-14.9,-20.7,0.1,0,0,,cme_flow_route_2.rst
flow-eco-1,cme_flow,eco (set aside),19993,2904.9,,-27.7,-422.4,4.1,,0,,cme_flow_route_2.rst
flow-eco-2,cme_flow,eco (set aside),19994,2905.1,,-71.5,-907.0,4.8,,0,,cme_flow_route_2.rst
flow-signoff-2,cme_flow,signoff,19832,2898.1,52.4,-14.9,-20.7,0.1,0,0,,cme_flow_route_2.rst
top-place-4,cme_top,placed,17975,2509.5,,5.6,0.0,23.2,0,,,cme_top_route_1.rst
top-cts-1,cme_top,cts,19750,2756.0,,1.1,0.0,4.5,,,,cme_top_route_1.rst
top-grt-1,cme_top,grt,19750,2756.0,,-29.3,-645.7,-12.1,0,,,cme_top_route_1.rst
top-route-1,cme_top,route (not ended),19750,2756.0,,,,,,4,150,cme_top_route_1.rst
flow-eco-3,cme_flow,eco (Vt swaps),19832,2886.8,,14.4,0.0,0.07,,0,8,cme_flow_eco_3.rst
flow-signoff-3,cme_flow,signoff (PASS),19832,2898.1,52.4,14.4,0.0,0.07,0,0,,cme_flow_eco_3.rst
lane-cts-2,cme_lane,cts,21519,3285.5,,5.8,0.0,3.2,,,,cme_lane_route_2.rst
lane-grt-2,cme_lane,grt,22524,3388.1,,-1.9,-1.9,-22.5,0,,,cme_lane_route_2.rst
lane-route-2,cme_lane,route (extracted),22524,3388.1,,14.4,0.0,1.3,,0,157,cme_lane_route_2.rst
lane-signoff-2,cme_lane,signoff (OPEN),22524,3389.6,63.9,-2.4,-2.4,1.3,0,0,,cme_lane_route_2.rst
top-grt-2,cme_top,grt,19722,2758.2,,-32.8,-1006.3,-0.2,0,,,cme_top_route_2.rst
top-route-2,cme_top,route (extracted),19722,2758.2,,-46.8,-2577.8,-2.5,,3,95,cme_top_route_2.rst
top-eco-2,cme_top,eco (Vt swaps),19722,2758.2,,10.9,0.0,-2.5,,3,,cme_top_route_2.rst
top-signoff-1,cme_top,signoff (FAIL on stale pending rows),19722,2758.6,16.5,-79.9,-238.1,-2.5,0,3,,cme_top_route_2.rst
lane-signoff-3,cme_lane,signoff (OPEN; bench of 2b65caa),22524,3389.6,63.9,-2.4,-2.4,1.3,0,0,,cme_top_route_3.rst
flow-signoff-4,cme_flow,signoff (PASS; bench of 2b65caa),19832,2898.1,52.4,14.4,0.0,0.07,0,0,,cme_top_route_3.rst
lane-trial-3a,cme_lane,grt (trial: second slew repair),22584,3401.4,,0.7,0.0,-28.2,0,,,cme_lane_trial_3.rst
lane-trial-3b,cme_lane,grt (trial: second slew repair and cloned loader gates),23030,3421.3,,-1.4,-2.1,-89.6,0,,,cme_lane_trial_3.rst
top-place-5,cme_top,placed,21583,2903.8,,-0.1,-0.1,22.9,,,,cme_top_route_3.rst
top-cts-3,cme_top,cts,23887,3206.9,,-15.1,-123.2,11.7,,,,cme_top_route_3.rst
top-grt-3,cme_top,grt,23887,3206.9,,-26.8,-766.1,6.8,0,,,cme_top_route_3.rst
top-route-3,cme_top,route (extracted),23887,3206.9,,-64.1,-1637.1,-0.6,,23,114,cme_top_route_3.rst
top-eco-3,cme_top,eco (Vt swaps),23887,3206.9,,-1.6,-1.6,-0.6,,23,,cme_top_route_3.rst
top-signoff-2,cme_top,signoff (FAIL: drc),23887,3207.3,19.2,-5.8,-5.8,3.3,0,23,,cme_top_route_3.rst
lane-eco-4,cme_lane,eco (Vt swaps; repair round not routed),22524,,,10.4,0,1.3,,0,3,eco_rounds_1.rst
top-eco-4,cme_top,eco (Vt swaps; repair round not routed),23887,,,-5.8,-5.8,3.3,,23,5,eco_rounds_1.rst
flow-outline-1,cme_flow,grt (as tall as a lane; stopped after 66 min in its incremental routes),,,,,,,,,,outline_2.rst
flow-grt-5,cme_flow,grt,19827,2893.8,,-0.5,-0.5,5.0,0,,,cme_flow_route_5.rst
top-place-6,cme_top,placed,18128,2549.6,,7.8,0.0,22.4,,,,cme_top_route_4.rst
top-cts-4,cme_top,cts,19685,2805.8,,-63.4,-391.5,3.9,,,,cme_top_route_4.rst
top-grt-4,cme_top,grt,19685,2805.8,,-82.7,-1425.0,2.3,0,,,cme_top_route_4.rst
flow-route-5,cme_flow,route,19827,2893.8,,,,,,0,37,cme_flow_route_5.rst
flow-eco-5,cme_flow,eco (2 rounds of repair and routing; 30 nets left open),19974,2914.4,,11.4,0.0,5.1,,0,81,cme_flow_route_5.rst
flow-signoff-5,cme_flow,signoff (FAIL: routing lvs parasitics electrical),19974,2925.7,,11.4,0.0,5.1,,0,,cme_flow_route_5.rst
lane-grt-3a,cme_lane,grt (all margins kept out),23761,3502.0,,-26.4,-39.7,-111.5,0,,,cme_lane_route_3.rst
lane-grt-3,cme_lane,grt,22565,3403.0,,0.1,0.0,4.8,0,,,cme_lane_route_3.rst
lane-route-3,cme_lane,route (stopped at 5 violations),22565,3403.0,,,,,,5,160,cme_lane_route_3.rst
flow-b-eco-1,cme_flow,B eco round 1 (sign-off: 2 pins over 125 ps),20188,2947.5,74.4,6.0,0.0,4.2,,0,85,cme_flow_b_eco_1.rst
flow-b-eco-2,cme_flow,B eco round 2 (sign-off: 5 pins over 125 ps),20201,2948.7,74.4,10.7,0.0,4.9,,11,72,cme_flow_b_eco_1.rst
flow-eco-6,cme_flow,eco (2 routed rounds; changed nets routed globally on their own),19971,2914.0,52.9,10.6,0.0,5.0,,0,58,eco_rounds_2.rst
flow-signoff-6,cme_flow,signoff (PASS: 28 passed),19971,2925.4,52.9,10.6,0.0,5.0,,0,,eco_rounds_2.rst
lane-route-4,cme_lane,route (0 violations after 7 iterations),22565,3403.0,,,,,,0,176,cme_lane_route_4.rst
lane-eco-5,cme_lane,eco (routed round stopped with DRT-1231; 8 Vt swaps run by hand),22565,3403.0,,11.0,0.0,0.3,,0,3,cme_lane_route_4.rst
lane-signoff-5,cme_lane,signoff (PASS: 28 passed),22565,3404.4,64.2,11.0,0.0,0.3,,0,,cme_lane_route_4.rst
top-route-5,cme_top,route (0 violations after 7 iterations),19685,2805.8,,,,,,0,68,cme_top_route_5.rst
top-eco-5,cme_top,eco (first round stopped with DRT-1231; final from the routed database),19685,2805.8,,-143.5,,-11.8,,0,,cme_top_route_5.rst
top-signoff-5,cme_top,signoff layout checks only (routing lvs ir pass; slack and electrical open),19685,2806.2,,-116.3,,-11.8,,0,,cme_top_route_5.rst
flat-timing-4,cme_top,flat timing of the fifth top (FAIL; no ECO),,,,-140.9,,-39.0,,,,cme_top_route_5.rst
top-tree-6,cme_top,tree (balanced on the partitions' mean register insertion),19010,2682.7,,-82.9,-11995.7,-37.4,,,,cme_top_clock_balance_1.rst
top-cts-6,cme_top,cts,19667,2804.8,,-8.8,-14.4,4.7,,,,cme_top_clock_balance_1.rst
top-grt-6,cme_top,grt,19667,2804.8,,-43.7,-1224.5,2.5,0,,,cme_top_clock_balance_1.rst
top-route-6,cme_top,route (0 violations after 7 iterations),19667,2804.8,,-66.2,,-10.5,,0,76,cme_top_route_6.rst
top-signoff-6,cme_top,signoff layout and timing checks only (ir fails; slack and electrical open),19667,2805.2,,-62.2,,-10.5,,0,,cme_top_route_6.rst
flat-timing-5,cme_top,flat timing of the sixth top (FAIL; no ECO; skew to 51.0 ps),,,,-86.8,,-17.5,,,,cme_top_route_6.rst
top-eco-5b,cme_top,eco round on the fifth top (changed nets only; stopped at 3191 router violations),20574,,,,,,,3191,65,eco_rounds_3.rst
lane-eco-6,cme_lane,eco round for the 5 ps hold margin (changed nets only; stopped at 7 router violations after 7 iterations),22683,,,,,,,7,150,eco_rounds_3.rst
lane-b-eco-3,cme_lane,B eco round 0 repair (308 added 1.36%; route not run),22873,,,,,,,,,eco_rounds_3.rst
top-eco-6,cme_top,eco round 0 (every net rerouted; 0 violations; second round stopped),20477,,,-42.8,,-7.1,,0,102,cme_top_route_6.rst
top-signoff-7,cme_top,signoff layout and timing checks only after ECO round 0 (ir slack electrical open),20477,,,-26.5,,-7.1,,0,,cme_top_route_6.rst
flat-timing-6,cme_top,flat timing of the sixth top after ECO round 0 (FAIL; skew 48.8 ps),,,,-52.6,,-3.6,,,,cme_top_route_6.rst
flow-b-eco-3,cme_flow,B eco three rounds (round 0 changed nets; 1 and 2 every net; NOT CLEAN),20210,,,-1.2,,-3.6,,0,,eco_rounds_3.rst
top-eco-7,cme_top,eco round 1 (619 changed nets routed against the database's guides; 0 violations in 3 iterations),20736,2999.1,,-32.8,-196.0,-1.9,,0,49,eco_rounds_4.rst
top-signoff-8,cme_top,signoff layout and timing checks only after ECO round 1 (ir slack electrical open),20736,2999.5,,-32.8,-185.0,-1.9,,0,,eco_rounds_4.rst
flat-timing-7,cme_top,flat timing after ECO round 1 (FAIL; scan_in[14] into u_lane3 -82.7 ps; skew 51.8 ps),,,,-82.7,-946.2,0.3,,,,eco_rounds_4.rst
top-eco-8,cme_top,eco round 2 (222 nets; DRT-1231 then 101 violations over 24 iterations),,,,-38.3,,2.7,,101,97,eco_rounds_4.rst
top-eco-9,cme_top,eco round 3 (849 nets; 40 port buffers; 0 violations in 4 iterations),20942,3042.2,,-14.6,-39.2,3.5,,0,38,eco_rounds_4.rst
top-eco-10,cme_top,eco round 4 (275 nets; 0 violations in 3 iterations),,,,-1.2,-1.2,0.6,,0,38,eco_rounds_4.rst
flow-b-eco-4,cme_flow,B eco round 0 (changed nets against guides; 48 violations after two retries; stopped),,,,,,,,48,,eco_rounds_4.rst
lane-b-eco-4,cme_lane,B eco round 0 (308 added; stopped in its route after DRT-1231),,,,,,,,,,eco_rounds_4.rst
top-eco-11,cme_top,eco round 5 (194 nets; 0 violations in 3 iterations; ECO clean after six rounds),20985,3052.1,,3.8,0.0,5.3,,0,44,eco_rounds_4.rst
top-signoff-9,cme_top,whole signoff after ECO round 3 (FAIL on stale pending rows drc and electrical and the record; open slack ir),20942,3042.6,,-14.6,-39.2,3.5,,0,85,eco_rounds_4.rst
top-signoff-10,cme_top,signoff slack electrical parasitics routing ir lvs clocks placement after the ECO (ir open),20985,3052.6,,3.8,0.0,5.3,,0,,eco_rounds_4.rst
flat-timing-8,cme_top,flat timing after the ECO (FAIL; skew 49.3 ps),,,,-41.5,-71.1,0.3,,,,eco_rounds_4.rst
flat-timing-9,cme_top,the top's own timing of its final database on views with derated check arcs tabled by transition (not repaired; flat unchanged at -41.5),,,,-44.5,-85.6,5.3,,,,flat_timing_9.rst
top-eco-12,cme_top,eco round 6 against views with derated check arcs (-44.47 ps; 992 Vt swaps in 5 rounds; no wire changed),20985,3052.1,,19.2,0.0,5.3,,0,4,eco_rounds_5.rst
top-eco-13,cme_top,eco round 7 (two clock branch buffers to SLVT for boundary skew; ECO clean after 8 rounds),20985,3052.1,,19.2,0.0,5.3,,0,4,eco_rounds_5.rst
top-signoff-11,cme_top,whole signoff of eco_8 with --record (SIGNOFF OPEN; 28 passed; open ir as a tool row),20985,3052.6,,19.2,0.0,5.3,,0,92,eco_rounds_5.rst
flat-timing-10,cme_top,flat timing of eco_8 (PASS; worst boundary skew 48.0 ps),,,,10.6,0.0,0.3,,,8,eco_rounds_5.rst
flow-b-eco-5,cme_flow,B eco round 0 (clock rule from M4 and nets along changed guides freed; DRT-1231 then 521 stalled; stopped),,,,,,,,521,,cme_flow_b_eco_2.rst
flow-b-eco-6,cme_flow,B eco round 0 (clock rule from M4; 1355 nets over changed cells freed; new session after each DRT-1231: three sessions stopped by DRT-1231 in iteration 2; stopped by hand in the fourth),,,,,,,,,,b_eco_routes_3.rst
lane-b-eco-5,cme_lane,B eco round 0 (nets along changed guides freed: 11820; 7711 violations after iteration 0; stopped by hand),,,,,,,,,40,b_eco_routes_3.rst
lane-b-eco-6,cme_lane,B eco round 0 (clock rule from M4; 2561 nets over changed cells freed; 6313 after iteration 0; DRT-1231 then a new session; stopped by hand),,,,,,,,,,b_eco_routes_3.rst
flow-route-7,cme_flow,route (rebuilt from an empty build folder),19827,2893.8,,,,,0,0,12,rebuild_1.rst
flow-eco-7,cme_flow,eco (changed nets only; round 1 stalled at 27 violations; round 2 repair stopped on RSZ-0074),,,,3.6,,5.0,,27,43,rebuild_1.rst
flow-eco-8,cme_flow,eco (every net along its guides from round 1; clean after 6 rounds),20027,2934.8,53.1,17.7,0.0,5.7,,0,70,rebuild_1.rst
flow-signoff-7,cme_flow,signoff (PASS: 28 passed),20027,2934.8,53.1,17.7,0.0,5.7,0,0,,rebuild_1.rst
lane-route-5,cme_lane,route (rebuilt from an empty build folder; 0 violations),22565,3403.0,,,,,0,0,63,rebuild_1.rst
lane-eco-7,cme_lane,eco round 0 (changed nets only; DRT-1231 then 779 violations after three iterations; stopped),,,,-3.3,,0.3,,779,30,rebuild_1.rst
lane-eco-8,cme_lane,eco (every net along its guides; rounds 0 and 1 routed clean; still running),,,,10.2,,2.4,,0,,rebuild_1.rst
flow-b-eco-7,cme_flow,B eco on the rebuilt A database (every net along its guides; clean after 6 rounds; 129 added 1 moved),20156,,,18.9,0.0,1.3,,0,122,rebuild_1.rst
flow-route-8,cme_flow,route (one make from an empty build folder at 89027b3; 0 violations),,,,,,,,0,13,rebuild_2.rst
flow-eco-9,cme_flow,eco (one routed round along guides with hold repaired to 8 ps; one round of Vt swaps; clean),20017,2928.4,53.0,10.9,0.0,7.3,,0,16,rebuild_2.rst
flow-signoff-8,cme_flow,signoff (PASS: 28 passed; one make at 89027b3),20017,2928.4,53.0,10.9,0.0,7.3,0,0,6,rebuild_2.rst
flow-b-eco-8,cme_flow,B eco on flow-eco-9 (make b-cme_flow; clean after 2 rounds; 182 added 1 moved),20199,2953.2,53.4,10.0,0.0,3.2,,0,28,rebuild_2.rst
flow-b-signoff-1,cme_flow,B signoff (PASS: 29 passed; frozen 0.90% added 0.005% moved),20199,2953.2,53.4,10.0,0.0,3.2,0,0,6,rebuild_2.rst
lane-route-6,cme_lane,route (one make from an empty build folder at 89027b3; 0 violations),,,,,,,,0,59,rebuild_2.rst
lane-eco-9,cme_lane,eco (one round along guides with hold repaired to 8 ps; clean; 611 added),23175,3455.4,65.1,7.6,0.0,5.4,,0,73,rebuild_2.rst
lane-signoff-6,cme_lane,signoff (PASS: 28 passed; one make at 89027b3),23175,3455.4,65.1,7.6,0.0,5.4,0,0,6,rebuild_2.rst
lane-b-eco-1,cme_lane,B eco on lane-eco-9 (make b-cme_lane; clean after 3 rounds; 500 added 0 moved),23674,3504.1,66.0,17.2,0.0,2.5,,0,150,rebuild_2.rst
lane-b-signoff-1,cme_lane,B signoff (PASS: 29 passed; frozen 2.15% added 0% moved; own measures FAIL on hold buffers 10.32%),23674,3504.1,66.0,17.2,0.0,2.5,0,0,8,rebuild_2.rst
top-route-7,cme_top,route (one make on the rebuilt partitions at 89027b3; 0 violations after 9 iterations),19688,2804.2,,,,,0,0,39,rebuild_2.rst
top-eco-14,cme_top,eco rounds 0 to 2 (far-load buffers; -83.0 to -64.5 -37.3 then -165.0 ps; stopped),,,,-165.0,-1425.9,-0.3,,0,105,rebuild_2.rst
top-eco-15,cme_top,eco round 2 again from eco_2 without far-load buffers (-70.8 ps; hold +4.2 ps FF; stopped at the end of the session),,,,-70.8,-86.6,4.2,,0,30,rebuild_2.rst
top-eco-16,cme_top,eco again from route of top-route-7 without far-load buffers (-83.0 then -94.5 ps into u_lane3/in_data; stopped for the RTL change),,,,-94.5,-1235.6,-7.5,,0,60,rebuild_3.rst
top-route-8,cme_top,route (make final-cme_top at 1488f51 with per-lane beat registers; grt -41.3 ps 12.60% no overflow),20896,3028.4,,-41.3,-2038.3,-0.5,0,0,50,rebuild_3.rst
top-eco-17,cme_top,eco (clean after 4 rounds; scan ports on the shift period from round 1),21888,3207.6,15.4,39.4,0.0,8.0,,0,55,rebuild_3.rst
top-signoff-12,cme_top,signoff at edbed77 (FAIL: crossings for the scan ports; levels; ir open),21888,3208.1,15.4,39.4,0.0,8.0,0,0,42,rebuild_3.rst
flow-signoff-9,cme_flow,signoff again at 558d76c for the top's levels check (PASS: 28 passed),20017,2928.4,53.0,10.9,0.0,7.3,0,0,15,rebuild_3.rst
lane-signoff-7,cme_lane,signoff again at 558d76c for the top's levels check (PASS: 28 passed),23175,3455.4,65.1,7.6,0.0,5.4,0,0,15,rebuild_3.rst
lane-b-eco-2,cme_lane,B eco with in-place hold repair (make b-cme_lane at 0c035ce; clean after 4 rounds; 149 added 2 moved),23323,3477.0,65.5,16.1,0.0,3.2,,0,160,rebuild_3.rst
lane-b-signoff-2,cme_lane,B signoff (PASS: 29 passed; frozen 0.64% added 0.009% moved; own measures pass with hold buffers 9.67%),23323,3477.0,65.5,16.1,0.0,3.2,0,0,20,rebuild_3.rst
top-signoff-13,cme_top,signoff at 558d76c (OPEN: 28 passed; ir pending as tool),21888,3208.1,15.4,39.4,0.0,8.0,0,0,45,rebuild_3.rst
top-eco-18,cme_top,eco taken up at round 4 at 9848da7 (clock swap of five more lane branch buffers to SLVT; clean at eco_5),21888,3207.6,15.4,34.3,0.0,8.0,,0,8,rebuild_4.rst
top-signoff-14,cme_top,signoff at 9848da7 (OPEN: 28 passed; ir pending as tool; flat timing passes its boundary skew at 45.9 ps),21888,3208.1,15.4,34.3,0.0,8.0,0,0,28,rebuild_4.rst
flow-b-eco-2,cme_flow,B eco with in-place hold repair (make b-cme_flow at 9848da7; clean after 3 rounds; 163 added 1 moved),20180,2952.8,53.4,13.5,0.0,3.4,,0,60,rebuild_4.rst
flow-b-signoff-2,cme_flow,B signoff at 9848da7 (PASS: 29 passed; frozen 0.80% added 0.005% moved; own B checks pass),20180,2952.8,53.4,13.5,0.0,3.4,0,0,10,rebuild_4.rst
lane-release-1,cme_lane,signoff --release at 717faec (PASS: 29 passed with the record check),23175,3455.4,65.1,7.6,0.0,5.4,0,0,15,rebuild_4.rst
flow-release-1,cme_flow,signoff --release at 717faec (PASS: 29 passed with the record check),20017,2928.4,53.0,10.9,0.0,7.3,0,0,12,rebuild_4.rst
lane-b-release-1,cme_lane,B signoff --release at 717faec (PASS: 30 passed with the record check),23323,3477.0,65.5,16.1,0.0,3.2,0,0,15,rebuild_4.rst
flow-b-release-1,cme_flow,B signoff --release at 717faec (PASS: 30 passed with the record check),20180,2952.8,53.4,13.5,0.0,3.4,0,0,10,rebuild_4.rst
top-release-1,cme_top,signoff --release at 717faec (FAIL: 29 passed; ir fails as a release allows nothing open),21888,3208.1,15.4,34.3,0.0,8.0,0,0,35,rebuild_4.rst
top-b-eco-1,cme_top,B eco (make b-cme_top at 9848da7; far-load step from round 3 at 9db44b7; stopped at eco_6 not clean: 2 pins over 125 ps; 344 added 19 moved),22232,3268.2,15.7,42.6,0.0,3.7,,0,185,rebuild_4.rst
top-b-signoff-1,cme_top,B signoff at 915d26f (FAIL: 28 passed; electrical fails on 2 pins over 125 ps; ir pending as tool; frozen 1.57% added 0.087% moved),22232,3268.2,15.7,42.6,0.0,3.7,0,0,28,rebuild_4.rst
lane-route-7,cme_lane,route (make final-cme_lane final-cme_flow from an empty build folder at ccfc860; grt +0.9 ps; 0 violations),22657,3435.2,,0.9,0.0,0.7,,0,66,rebuild_5.rst
lane-eco-10,cme_lane,eco (clean after 1 round; 604 added 7 resized 4 moved),23261,3483.0,65.7,18.0,0.0,5.5,,0,60,rebuild_5.rst
lane-signoff-8,cme_lane,signoff (PASS: 28 passed; scan_en timed in shift),23261,3484.7,65.7,18.0,0.0,5.5,0,0,22,rebuild_5.rst
flow-route-9,cme_flow,route (same make at ccfc860; grt +0.7 ps; 0 violations),20206,2944.6,,0.7,0.0,5.3,,0,23,rebuild_5.rst
flow-eco-10,cme_flow,eco (one routed round and one round of Vt swaps; clean; 175 added),20381,2978.6,53.9,12.4,0.0,7.1,,0,19,rebuild_5.rst
flow-signoff-10,cme_flow,signoff (PASS: 28 passed; scan_en timed in shift),20381,2978.6,53.9,12.4,0.0,7.1,0,0,15,rebuild_5.rst
flow-b-eco-9,cme_flow,B eco on flow-eco-10 (make b-cme_flow; clean after 2 rounds; 116 added 2 moved),20497,2997.0,54.2,6.0,0.0,3.4,,0,50,rebuild_5.rst
flow-b-signoff-3,cme_flow,B signoff (PASS: 29 passed; frozen 0.56% added; own B checks pass),20497,2997.0,54.2,6.0,0.0,3.4,0,0,14,rebuild_5.rst
lane-b-eco-7,cme_lane,B eco on lane-eco-10 (make b-cme_lane; stopped in round 3 with 5 pins over 125 ps at eco_3; 115 added 2 moved),,,,9.5,0.0,3.2,,0,190,rebuild_5.rst
top-route-9,cme_top,route (make final-cme_top at a138dae on the partitions' final views; grt -51.1 ps; 0 violations after 19 iterations),23484,3304.4,,-51.1,-2182.7,3.1,,0,114,rebuild_5.rst
top-eco-19,cme_top,eco (clean after 4 rounds; clock swap of 7 branch buffers),24620,,,37.8,0.0,7.7,,0,78,rebuild_5.rst
top-signoff-15,cme_top,signoff at a138dae database (OPEN: 28 passed; ir pending as tool; flat timing fails boundary skew 55.9 ps),24620,3506.2,16.8,37.8,0.0,7.7,0,0,33,rebuild_5.rst
top-eco-20,cme_top,eco taken up at eco_3 at 9f55ecf (clock swap of 11 branch and delay buffers read from this tree; clean at eco_4),24620,,,37.8,0.0,7.7,,0,10,rebuild_6.rst
top-signoff-16,cme_top,signoff at 9f55ecf (OPEN: 28 passed; ir pending as tool; flat timing passes its boundary skew at 43.7 ps),24620,3506.2,16.8,37.8,0.0,7.7,0,0,71,rebuild_6.rst
lane-b-eco-8,cme_lane,B eco taken up at eco_3 at 9f55ecf (far-load buffers for slow drivers; clean at eco_4; 127 added 3 moved),23388,3504.4,66.0,17.2,0.0,2.2,,0,45,rebuild_6.rst
lane-b-signoff-3,cme_lane,B signoff at 9f55ecf (PASS: 29 passed; frozen 0.55% added 0.013% moved; own B checks pass),23388,3504.4,66.0,17.2,0.0,2.2,0,0,11,rebuild_6.rst
lane-release-2,cme_lane,signoff --release at 9a187f5 on lane-eco-10 (PASS: 29 passed with the record check),23261,3484.7,65.7,18.0,0.0,5.5,0,0,11,rebuild_6.rst
flow-release-2,cme_flow,signoff --release at 9a187f5 on flow-eco-10 (PASS: 29 passed with the record check),20381,2978.6,53.9,12.4,0.0,7.1,0,0,10,rebuild_6.rst
lane-b-release-2,cme_lane,B signoff --release at 9a187f5 on lane-b-eco-8 (PASS: 30 passed with the record check),23388,3504.4,66.0,17.2,0.0,2.2,0,0,11,rebuild_6.rst
flow-b-release-2,cme_flow,B signoff --release at 9a187f5 on flow-b-eco-9 (PASS: 30 passed with the record check),20497,2997.0,54.2,6.0,0.0,3.4,0,0,9,rebuild_6.rst
top-b-eco-2,cme_top,B eco on top-eco-20 (make b-cme_top at 9f55ecf; far-load buffers on block pins from their pins from round 2; round 4 over the cell limit at a 112.5 ps target and taken back; taken up at eco_4 at 78968b4 with a flavour swap for two pins 0.1 ps over; clean at eco_5; 465 added),25085,3577.5,17.2,39.2,0.0,4.2,,0,174,rebuild_6.rst
top-b-signoff-2,cme_top,B signoff at 78968b4 (OPEN: 29 passed; ir pending as tool; frozen 1.89% added 0.085% moved; flat-timing-b passes its boundary skew at 42.8 ps),25085,3577.5,17.2,39.2,0.0,4.2,0,0,35,rebuild_6.rst
