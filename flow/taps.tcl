source flow/settings.tcl
source flow/stage.tcl
open_stage

# ROWS BESIDE MACROS
# Rows stop at the macros' halos, and pieces too short for a tap and a cell are removed.
cut_rows -halo_width_x $sram_row_halo_x -halo_width_y $sram_row_halo_y -row_min_width $min_row_width

# WELL TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_row_halo_x -halo_width_y $sram_row_halo_y

save_stage
