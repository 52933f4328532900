source flow/settings.tcl
source flow/stage.tcl
open_stage
check_constraints

# TIE CELLS
# Synthesis leaves one tie cell for each module, so every constant load gets its own.
foreach {cell pin} [list TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H] {
  set library [get_name [get_property [get_lib_cells */$cell] library]]
  repair_tie_fanout $library/$cell/$pin
}

# DIE AND ROWS
source flow/$design/plan.tcl
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

save_stage
