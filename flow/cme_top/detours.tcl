source flow/settings.tcl
source flow/stage.tcl
open_stage
set block [ord::get_db_block]

# CHANNEL MOUTHS
source flow/cme_top/sides.tcl
set round 0
while {$round < 3 && [isolate_sides detour_$round] > 0} {
  incr round
}

# LEGALIZE
detailed_placement
check_placement
global_connect
check_supplies
estimate_parasitics -placement
report_stage
save_stage
