source flow/settings.tcl
source flow/stage.tcl

# START OF THE ECO
# The start database, with every cell that has a net's name renamed, so that each round's SPEF
# names only pins that the timer finds. Nothing else changes: no wire, place or master.
read_db $eco_input
rename_name_clashes ECO
write_db $build_dir/eco_0.odb
