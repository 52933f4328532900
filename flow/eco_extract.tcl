source flow/settings.tcl
source flow/stage.tcl
read_db $build_dir/$::env(INPUT_STAGE).odb

# EXTRACTION FOR THE ECO
# The routed database is extracted with the platform's rules, which every corner reads alike,
# and only the SPEF is kept: the ECO reads the database again, unchanged by extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_routed.spef
