source flow/settings.tcl
source flow/stage.tcl
open_stage

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

# ANTENNAS
# Each repair reroutes the nets that it touched.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
}
check_antennas -report_file $build_dir/route_antennas.rpt

# ROUTER VIOLATIONS
set violations 0
if {[file exists $build_dir/route_drc.rpt]} {
  set report [open $build_dir/route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
}
set metrics [open $build_dir/metrics.txt a]
puts $metrics "route drc=$violations"
close $metrics
puts "ROUTE $design: $violations router violations"
save_stage
