# FLOW PARTITION PLAN
# The four ways stand on the south edge, west to east: band | S0 R0 | S1 MY | channel | S2 R0 |
# S3 MY | band, with a logic region above them along the north edge. S0 and S3 turn their pins
# to the west and east bands, which also carry the ports of lanes 2 and 3. S1 and S2 turn theirs
# to the centre channel. Lanes 0 and 1 and the dispatcher enter through the north region, so no
# port edge lies behind a macro.

set target_utilization 0.48
set block [ord::get_db_block]

# SRAMS BY NAME
# Way w is g_way[w], so sorting the names puts way 0 at the west.
set sram_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend sram_names [$inst getName]
  }
}
set sram_names [lsort -dictionary $sram_names]
if {[llength $sram_names] != 4} {
  utl::error FLW 11 "expected 4 flow-table SRAMs, found [llength $sram_names]"
}
set sram_orientations {R0 MY R0 MY}
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram_master_db getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master_db getHeight]]

# HEIGHT
# 2.16 um is a whole number of rows and of M4 tracks, so macros placed on it have their pins on
# track. The north region is 48 rows, room for the port registers of lanes 0 and 1 and the
# dispatcher and the way select that returns their contexts.
set macro_grid 2.16
set core_margin $macro_grid
set north_region 12.96
set sram_y [expr {$core_margin + $macro_grid}]
set core_height [expr {ceil(($macro_grid + $sram_height + $north_region) / $macro_grid) * $macro_grid}]

# WIDTH
# The two bands and the centre channel share what the target utilization leaves beside the
# macros, so each is (W - 4 macro pitches) / 3 wide.
set sram_pitch [expr {ceil($sram_width / $site_width) * $site_width}]
set cell_area [placed_netlist_area]
set blocked_height [expr {$sram_height + 2 * $sram_row_halo_y}]
set blocked_width [expr {2 * (2 * $sram_pitch + 2 * $sram_row_halo_x)}]
set blocked_area [expr {$blocked_width * $blocked_height}]
set core_width [expr {($cell_area / $target_utilization + $blocked_area) / $core_height}]
set core_width [expr {ceil($core_width / $macro_grid) * $macro_grid}]
set band_width [expr {floor(($core_width - 4 * $sram_pitch) / 3 / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# SRAM COLUMNS
set sram_x [list [expr {$core_margin + $band_width}]]
lappend sram_x [expr {[lindex $sram_x 0] + $sram_pitch}]
lappend sram_x [expr {[lindex $sram_x 1] + $sram_pitch + $band_width}]
lappend sram_x [expr {[lindex $sram_x 2] + $sram_pitch}]

set macro_places {}
foreach name $sram_names x $sram_x orientation $sram_orientations {
  lappend macro_places $name $x $sram_y $orientation
}

puts [format "PLAN %s: netlist with scan and port buffers %.1f um2, bands and channel %.2f um, north region %.2f um, die %.2f x %.2f um" \
  $design $cell_area $band_width [expr {$core_height - $macro_grid - $sram_height}] $die_width $die_height]
