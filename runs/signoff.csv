name,figure,value
cme_flow,bench_decoded_bytes_per_cycle,4
cme_flow,cell_area_um2,2969.41
cme_flow,core_area_um2,11589.4
cme_flow,die_area_um2,12541.1
cme_flow,excepted_endpoints,0
cme_flow,exceptions,2
cme_flow,hold_slack_ns,-0.001288
cme_flow,period_ns,0.969697
cme_flow,power_mw,21.9818
cme_flow,setup_slack_ns,-0.01805
cme_flow,synth_cells,15799
cme_flow,timed_endpoints,15204
cme_flow,wire_length_um,177596
