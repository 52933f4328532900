source flow/settings.tcl
source flow/stage.tcl
open_stage

# DETAILED ROUTE
route_details
save_stage
