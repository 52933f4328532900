source flow/settings.tcl
source flow/stage.tcl
open_stage

# FILL
# Plain filler cells of every flavour, since each flavour's rows take only their own, and decap
# cells placed after routing can break spacing to wires.
filler_placement $fill_cells
check_placement
global_connect
check_supplies

# FIGURES
# Placement estimates only: a database from an ECO round holds guides for some nets and none for
# the nets it rerouted, which the global-route estimate refuses (EST-0005). The ECO's own
# extracted timing is the stage's real figure.
estimate_parasitics -placement
report_clock_tree
report_stage

# NAME CLASHES
# An ECO renames these at its start; a database that came another way is renamed here.
rename_name_clashes FINAL

# FINAL DATABASE
# Written before any extraction, which would drop the router's patches.
save_stage
file mkdir $build_dir/final
write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/final/$design.v
