source flow/settings.tcl
read_db $build_dir/$::env(INPUT_STAGE).odb

# EXTRACTION FOR THE ECO
# Each round's database is extracted in a session of its own and only the SPEF is kept, since a
# database saved after extract_parasitics lost the router's patches (7,370 min-area violations)
# or had wires that its GDS lacked (3, on M2). Every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(INPUT_STAGE).spef
