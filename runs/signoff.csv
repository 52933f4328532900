name,figure,value
cme_flow,bench_decoded_bytes_per_cycle,4
cme_flow,cell_area_um2,2978.56
cme_flow,core_area_um2,11589.4
cme_flow,die_area_um2,12541.1
cme_flow,excepted_endpoints,0
cme_flow,exceptions,1
cme_flow,hold_slack_ns,0.007103
cme_flow,period_ns,0.969697
cme_flow,power_mw,20.2947
cme_flow,setup_slack_ns,0.012371
cme_flow,synth_cells,15799
cme_flow,timed_endpoints,18575
cme_flow,wire_length_um,187659
cme_flow_b,bench_decoded_bytes_per_cycle,4
cme_flow_b,cell_area_um2,2997.02
cme_flow_b,cells_added_pct,0.561988
cme_flow_b,cells_moved_pct,0.00968945
cme_flow_b,core_area_um2,11589.4
cme_flow_b,die_area_um2,12541.1
cme_flow_b,excepted_endpoints,0
cme_flow_b,exceptions,1
cme_flow_b,hold_slack_ns,0.003376
cme_flow_b,period_ns,0.969697
cme_flow_b,power_mw,20.2929
cme_flow_b,setup_slack_ns,0.005985
cme_flow_b,synth_cells,15799
cme_flow_b,timed_endpoints,18575
cme_flow_b,wire_length_um,187498
cme_lane,bench_decoded_bytes_per_cycle,4
cme_lane,cell_area_um2,3484.71
cme_lane,core_area_um2,11477.4
cme_lane,die_area_um2,11958.6
cme_lane,excepted_endpoints,0
cme_lane,exceptions,1
cme_lane,hold_slack_ns,0.005453
cme_lane,period_ns,0.969697
cme_lane,power_mw,32.2679
cme_lane,setup_slack_ns,0.018042
cme_lane,synth_cells,17119
cme_lane,timed_endpoints,23177
cme_lane,wire_length_um,154867
cme_lane_b,bench_decoded_bytes_per_cycle,4
cme_lane_b,cell_area_um2,3504.45
cme_lane_b,cells_added_pct,0.545205
cme_lane_b,cells_moved_pct,0.0128789
cme_lane_b,core_area_um2,11477.4
cme_lane_b,die_area_um2,11958.6
cme_lane_b,excepted_endpoints,0
cme_lane_b,exceptions,1
cme_lane_b,hold_slack_ns,0.002152
cme_lane_b,period_ns,0.969697
cme_lane_b,power_mw,32.276
cme_lane_b,setup_slack_ns,0.017225
cme_lane_b,synth_cells,17119
cme_lane_b,timed_endpoints,23177
cme_lane_b,wire_length_um,154769
cme_top,bench_decoded_bytes_per_cycle,4
cme_top,cell_area_um2,3506.15
cme_top,core_area_um2,82343.1
cme_top,die_area_um2,85041.2
cme_top,excepted_endpoints,48
cme_top,exceptions,3
cme_top,hold_slack_ns,0.007654
cme_top,period_ns,0.969697
cme_top,power_mw,160.401
cme_top,setup_slack_ns,0.037824
cme_top,synth_cells,18857
cme_top,timed_endpoints,21911
cme_top,wire_length_um,390530
cme_top_b,bench_decoded_bytes_per_cycle,4
cme_top_b,cell_area_um2,3577.52
cme_top_b,cells_added_pct,1.88794
cme_top_b,cells_moved_pct,0.0852619
cme_top_b,core_area_um2,82343.1
cme_top_b,die_area_um2,85041.2
cme_top_b,excepted_endpoints,48
cme_top_b,exceptions,3
cme_top_b,hold_slack_ns,0.004164
cme_top_b,period_ns,0.969697
cme_top_b,power_mw,160.475
cme_top_b,setup_slack_ns,0.039223
cme_top_b,synth_cells,18857
cme_top_b,timed_endpoints,21911
cme_top_b,wire_length_um,392400
