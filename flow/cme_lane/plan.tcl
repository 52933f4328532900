# LANE PLAN
# One SRAM row, west to east: S0 MY | DFA | S1 R0 | S2 MY | DFA | S3 R0 | front end.
# Every macro turns its pin edge to a DFA channel, and S1 and S2 stand back to back.
# The front end takes the rest of the width, so the ports on the east edge face logic.

set target_utilization 0.54
set block [ord::get_db_block]

# SRAMS BY NAME
# Bank b is u_dfa/g_bank[b], so sorting the names puts bank 0 at the west edge.
set sram_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend sram_names [$inst getName]
  }
}
set sram_names [lsort -dictionary $sram_names]
if {[llength $sram_names] != 4} {
  utl::error FLW 10 "expected 4 transition-table SRAMs, found [llength $sram_names]"
}
set sram_orientations {MY R0 MY R0}
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram_master_db getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master_db getHeight]]

# HEIGHT
# 2.16 um is a whole number of rows and of M4 tracks, so macros placed on it have their pins on
# track, in the lane and in its mirrored copies at the top. The die is 42 of these high
# (90.72 um), and the macros stand one step above its south edge.
set macro_grid 2.16
set core_margin [expr {$macro_grid / 2}]
set core_height [expr {42 * $macro_grid - 2 * $core_margin}]
set sram_y $macro_grid

# DFA CHANNELS
# A channel holds half of the DFA's cells and the hold buffers of its two macros' inputs
# (about five each, as the SRAM model needs 50 ps of hold), at the target utilization.
# It is never narrower than 10.8 um, which leaves the pin stubs of its two macros (2 x 267)
# room to fan out.
set dfa_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_dfa/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    set dfa_area [expr {$dfa_area + [master_area [$inst getMaster]]}]
  }
}
set sram_inputs 0
foreach mterm [$sram_master_db getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
    incr sram_inputs
  }
}
set hold_buffer [master_area [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]]
set hold_buffer_area [expr {2 * $sram_inputs * 5 * $hold_buffer}]
set channel_logic [expr {($dfa_area / 2 + $hold_buffer_area) / ($target_utilization * $sram_height)}]
set channel_width [expr {max(10.8, $channel_logic + 2 * $sram_row_halo_x)}]
set channel_width [expr {ceil($channel_width / $site_width) * $site_width}]

# SRAM COLUMNS
# S1 and S2 stand back to back on the site grid, so no row piece is left between them.
set sram_pitch [expr {ceil($sram_width / $site_width) * $site_width}]
set channel_pitch [expr {ceil(($sram_width + $channel_width) / $site_width) * $site_width}]
set sram_x [list $core_margin]
lappend sram_x [expr {[lindex $sram_x 0] + $channel_pitch}]
lappend sram_x [expr {[lindex $sram_x 1] + $sram_pitch}]
lappend sram_x [expr {[lindex $sram_x 2] + $channel_pitch}]
set sram_row_end [expr {[lindex $sram_x 3] + $sram_width}]

# WIDTH
# Placeable area is the core less the macros with their row halos, so the width follows from
# the netlist's area, with scan flops and port buffers, at the target utilization. The west halo
# of S0 lies outside the core.
set blocked_width [expr {$sram_row_end + $sram_row_halo_x - $core_margin \
  - 2 * ($channel_pitch - $sram_width - 2 * $sram_row_halo_x)}]
set blocked_height [expr {$sram_height + 2 * $sram_row_halo_y}]
set blocked_area [expr {$blocked_width * $blocked_height}]
set cell_area [placed_netlist_area]
set core_width [expr {($cell_area / $target_utilization + $blocked_area) / $core_height}]
set core_width [expr {ceil($core_width / $macro_grid) * $macro_grid}]
# The die is half a track (24 nm) longer each way than the 2.16 um grid, so that a mirrored copy
# at the top, placed on that grid, still has its M4 and M5 pins on the top's tracks.
set die_width [expr {$core_width + 2 * $core_margin + $mirror_offset}]
set die_height [expr {$core_height + 2 * $core_margin + $mirror_offset}]
set front_end_width [expr {$core_margin + $core_width - $sram_row_end}]

puts [format "PLAN %s: netlist with scan and port buffers %.1f um2, DFA %.1f um2, channels %.2f um, front end %.2f um, die %.2f x %.2f um" \
  $design $cell_area $dfa_area [expr {$channel_pitch - $sram_width}] $front_end_width $die_width $die_height]

set macro_places {}
foreach name $sram_names x $sram_x orientation $sram_orientations {
  lappend macro_places $name $x $sram_y $orientation
}
