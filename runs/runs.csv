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
