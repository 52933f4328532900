source flow/settings.tcl
source flow/stage.tcl
open_stage
estimate_parasitics -placement

# TRANSITION, CAPACITANCE, FANOUT
repair_design -slew_margin $slew_margin
estimate_parasitics -placement

# SETUP
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
estimate_parasitics -placement

report_stage
save_stage
