source flow/settings.tcl
source flow/stage.tcl
open_stage

# BUFFERS
# Synthesis buffers go, and every port gets its own buffer next to the pin.
remove_buffers
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

check_constraints
report_stage
save_stage
