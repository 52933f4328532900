source flow/settings.tcl
source flow/stage.tcl
open_stage "" $repair_corners
set_max_transition -clock_path $clock_slew_goal [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# The routed database is extracted with the platform's rules, which every corner reads alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_routed.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/eco_routed.spef
}
puts "ECO BEFORE"
report_stage

# CELLS BEFORE REPAIR
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Repairs are timed on the extracted wires, and new nets on none until they are routed.
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# LEGALIZE
# Only new and resized cells may move; the rest are locked while the legalizer runs.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# REROUTE
# The router stopped on nets whose wires were kept (pins it did not reach, then a crash), so
# every signal net loses its wires, keeps its guide, and is routed again.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO [llength $changed] cells new or resized, $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
route_details

global_connect
check_supplies
save_stage

# FIGURES ON THE NEW WIRES
# Extraction drops the router's patches, so it comes after the database is written.
puts "ECO AFTER"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_routed.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/eco_routed.spef
}
report_stage
