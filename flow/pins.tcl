source flow/settings.tcl
source flow/stage.tcl
open_stage
source flow/$design/pins.tcl
save_stage
