source flow/settings.tcl
source flow/stage.tcl
open_stage
source flow/$design/plan.tcl

# PLACE BY PLAN
# The plan gives each macro's lower-left corner and orientation in microns.
set block [ord::get_db_block]
foreach {name x y orientation} $macro_places {
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "MACRO %s %s at (%.3f %.3f) to (%.3f %.3f)" $name $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

check_macros
save_stage
