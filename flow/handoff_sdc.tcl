source flow/settings.tcl
source flow/stage.tcl

read_db $::env(INPUT_DATABASE)
source $platform_dir/liberty_suppressions.tcl
foreach lib $liberty_files {
  read_liberty $lib
}

# FLAT CONSTRAINTS
# The mode's SDC is read as sign-off reads it, after the parasitics and with the tree propagated,
# so that its port budgets take the same reference register. Written back, it holds every sourced
# file and the helper's results as plain commands.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)
write_sdc -no_timestamp $::env(SDC_FILE)
