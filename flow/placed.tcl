source flow/settings.tcl
source flow/stage.tcl
open_stage

# LEGALIZE
detailed_placement
optimize_mirroring
tee -variable placement_log {check_placement -verbose}
if {![regexp {^\s*$} $placement_log]} {
  utl::error FLW 30 "placement is not legal"
}
estimate_parasitics -placement

# TIMING
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage
set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
puts [format "GOAL %s: worst slack %.1f ps, goal %.1f ps, %s" $design $wns $wns_goal \
  [expr {$wns >= $wns_goal ? "met" : "missed"}]]

# Buffers from the placer and repair join the supply nets here.
global_connect
check_supplies
save_stage

# CONGESTION
# A global route of the placed cells gives the overflow, and its map where there is any.
# The route is not kept.
tee -variable route_log [list global_route -allow_congestion -verbose -congestion_report_file $build_dir/congestion.rpt]
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+) /\s+(\d+) /\s+(\d+)} $route_log -> overflow_h overflow_v overflow
set metrics [open $build_dir/metrics.txt a]
puts $metrics "route overflow=$overflow"
close $metrics
