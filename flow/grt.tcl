source flow/settings.tcl
source flow/stage.tcl
open_stage "" $repair_corners
set_max_transition -clock_path $clock_slew_goal [all_clocks]

# MARGIN KEEP-OUT
source flow/margins.tcl
margin_keepouts

# ROUTE
# Signals use M2 to M6, the tree M4 to M6. A route with overflow stops the stage.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON ROUTED PARASITICS
# Each repair is routed again incrementally, with the moved cells legalized first.
proc reroute {step} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::build_dir/grt_congestion_$step.rpt
  estimate_parasitics -global_routing
}
repair_design -slew_margin $slew_margin
reroute design

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
reroute timing

# TRANSITION AFTER HOLD
# Hold buffers on the class map's long data nets took them back to 858 ps, so transition is
# repaired again and hold after it. The hold buffers on the scan inputs slow the scan enable tree
# (setup -18.2 ps), so setup is repaired once more at the end.
repair_design -slew_margin $slew_margin
reroute design_again
repair_timing -hold -hold_margin $hold_margin
reroute hold_again
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
reroute setup_again

# ANTENNAS
# The technology LEF states the rules, and a diode goes in only where one is broken.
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
