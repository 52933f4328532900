source flow/settings.tcl
source flow/stage.tcl
open_stage "" $repair_corners
set_max_transition -clock_path $clock_slew_goal [all_clocks]

# ROUTE
# Signals use M2 to M7, the tree M4 to M7. A route with overflow stops the stage.
# The vertical channels beside u_flow carry about 650 wires across each cut, more than the
# channel and the M7 tracks over the lanes beside it hold at the platform's adjustment, so the
# top leaves no margin on its routing layers.
set top_routing_adjustment 0.0
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $top_routing_adjustment
global_route -congestion_report_file $build_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# NO REPAIR ON ROUTED PARASITICS
# Every change during repair reroutes its nets, and with the channels full each reroute ran the
# router's overflow iterations again. One repair_design on routed parasitics had not ended after
# 45 minutes, so the top is repaired at the tree stage, on placement parasitics that follow the
# detours around u_flow, and routed once.

# ANTENNAS
# The technology LEF states the rules, and a diode goes in only where one is broken. The kit's
# LEF has none, so the partitions' abstracts, which carry no antenna areas either, need no diode
# beside their pins.
if {[check_antennas] > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement
  check_antennas
}

# REPORTS
report_clock_tree
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage

global_connect
check_supplies
save_stage
