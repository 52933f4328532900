source flow/settings.tcl
source flow/stage.tcl
open_stage
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2, straps on M5 and M6. A partition's M6 straps are its supply pins. The top
# goes on to M9, whose straps are its supply pins and where the package feeds it.
set top_level [expr {$design eq "cme_top"}]
define_pdn_grid -name core -voltage_domains CORE -pins [expr {$top_level ? "M9" : $supply_pin_layer}]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between M6 and M7 straps get a wider cut pitch, since the default array breaks the
# via spacing rule, and so do those between M8 and M9.
# M8 and M9 carry no signals, so each rail's straps there stand every 6.4 um, a quarter of
# each layer: with them every 25 um the first routed top dropped 9% from its feed points, most
# of it spreading through the thin M9 and M8 straps (0.4 ohm a square).
if {$top_level} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# SRAM GRID
# The macros' rails are on M4, and the core's M5 straps cross them.
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    incr srams
  }
}
if {$srams > 0} {
  define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $sram_row_halo_x $sram_row_halo_y $sram_row_halo_x $sram_row_halo_y]
  add_pdn_connect -grid sram -layers {M4 M5}
}

# PARTITION GRID
# The top's M7 straps cross each partition's M6 supply pins. The core's straps stop at this
# grid's halo, which is kept under the rows' halo above and below a partition: at the rows'
# own halo the first row's rail there had no via to any strap.
if {$top_level} {
  set partition_grid_halo_y [expr {$sram_row_halo_y / 2}]
  define_pdn_grid -name partitions -macro -cells $partitions -voltage_domains CORE \
    -halo [list $sram_row_halo_x $partition_grid_halo_y $sram_row_halo_x $partition_grid_halo_y]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen
check_supplies -floorplanning
save_stage
