source flow/settings.tcl
source flow/stage.tcl
open_stage "" $repair_corners
set_max_transition -clock_path $clock_slew_goal [all_clocks]
estimate_parasitics -placement

# TRANSITION, SETUP, HOLD
# Setup and hold are repaired at the slow and fast corners together; hold keeps a margin.
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
tee -variable placement_log {check_placement -verbose}
if {![regexp {^\s*$} $placement_log]} {
  utl::error FLW 50 "placement is not legal after the tree"
}
estimate_parasitics -placement

# REPORTS
report_clock_tree
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage

global_connect
check_supplies
save_stage
