set stage $::env(INPUT_STAGE)
read_db $build_dir/$stage.odb
foreach lef $lef_files {
  if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}
set block [ord::get_db_block]

# FILL
# A final database comes with its fill. Removed once the parasitics were read, it stopped the
# repair with EST-0104 (inconsistent parasitics state), so it goes first.
remove_fillers

# LIBRARIES AND PARASITICS
# Wires are first estimated from placement, so that the nets that the repair changes get an
# estimate, and then every routed net takes its extracted parasitics.
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [corner_liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/$stage.spef
}

# CONSTRAINTS
# The session's copy of the SDC names the register that the slow corner's own session chose
# for the port budgets, as sign-off does, since with two corners loaded another one is chosen.
set ::clock_tree_built 1
read_constraints $build_dir/$stage.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
report_worst_slack -max
report_worst_slack -min

