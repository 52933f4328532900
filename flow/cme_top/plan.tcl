# TOP PLAN
# The lanes are a 2 x 2 mirrored array around a centre column, every copy turning its port
# edge to the column. u_flow stands at the south of the column, between lanes 2 and 3, and the
# top's own logic fills the column north of it, beside lanes 0 and 1.
#
#   u_lane0 R0  | top logic  | u_lane1 MY
#   ------------+            +------------   seam: ingress on the west, records on the east
#   u_lane2 MX  | u_flow R0  | u_lane3 R180


set block [ord::get_db_block]
set db [ord::get_db]

# PARTITIONS BY NAME
set lane_names {}
set flow_name ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    cme_lane {
      lappend lane_names [$inst getName]
    }
    cme_flow {
      set flow_name [$inst getName]
    }
  }
}
set lane_names [lsort -dictionary $lane_names]
if {[llength $lane_names] != 4 || $flow_name eq ""} {
  utl::error FLW 12 "expected four lanes and a flow partition, found [llength $lane_names] lanes and '$flow_name'"
}
set lane_master [$db findMaster cme_lane]
set flow_master [$db findMaster cme_flow]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set flow_width [ord::dbu_to_microns [$flow_master getWidth]]
set flow_height [ord::dbu_to_microns [$flow_master getHeight]]

# CHANNELS
# The vertical channels and the seam are plain channels, 10.8 um wide, under the 12 um limit.
# Every partition's lower-left corner stands on the 2.16 um grid, which keeps the pins of
# mirrored lanes on track. A lane is 24 nm longer than its grid slot each way, so the channels
# west of the column and the seam come out 24 nm narrower.
set macro_grid 2.16
set channel 10.8
set core_margin $macro_grid
set lane_slot_x [expr {round($lane_width / $macro_grid) * $macro_grid}]
set lane_slot_y [expr {round($lane_height / $macro_grid) * $macro_grid}]
# The column is wider than u_flow by a strip of the top's own rows on each side, outside the
# plain channels, where the top region reaches down beside u_flow for its repeaters and the
# buses between the lanes and the top. That brings the die to about 2.2:1.
set flow_side 10.8
set core_width [expr {2 * $lane_slot_x + 2 * $channel + 2 * $flow_side + $flow_width + $mirror_offset}]
set core_height [expr {2 * $lane_slot_y + $channel + $mirror_offset}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# PARTITION PLACES
set west_x $core_margin
set column_x [expr {$west_x + $lane_slot_x + $channel + $flow_side}]
set east_x [expr {$column_x + $flow_width + $flow_side + $channel}]
set south_y $core_margin
set north_y [expr {$south_y + $lane_slot_y + $channel}]
set macro_places [list \
  [lindex $lane_names 0] $west_x $north_y R0 \
  [lindex $lane_names 1] $east_x $north_y MY \
  [lindex $lane_names 2] $west_x $south_y MX \
  [lindex $lane_names 3] $east_x $south_y R180 \
  $flow_name $column_x $south_y R0]

# SEAMS
set seam_bottom [expr {$south_y + $lane_height}]
set seam_top $north_y

puts [format "PLAN %s: lanes %.2f x %.2f um, flow partition %.2f x %.2f um, die %.2f x %.2f um (%.2f:1)" \
  $design $lane_width $lane_height $flow_width $flow_height $die_width $die_height \
  [expr {$die_width / $die_height}]]

# CHANNEL BLOCKAGES
# The vertical channels beside u_flow carry every wire between lanes 2 and 3 and the top region,
# and the context buses whose pins on a lane and on u_flow stand at different heights. Cells
# there took the lower layers from those wires and global routing overflowed in them, so the
# placer keeps logic out, south of the seam, with soft blockages that the legalizer may still use
# for repair buffers. A strip along the south edge stays open for the scan port buffers.
set scan_strip 5.4
if {$::env(OUTPUT_STAGE) eq "macros"} {
  foreach x [list [expr {$west_x + $lane_width}] [expr {$east_x - $channel}]] \
    width [list [expr {$west_x + $lane_slot_x + $channel - $west_x - $lane_width}] $channel] {
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x] \
      [ord::microns_to_dbu [expr {$south_y + $scan_strip}]] [ord::microns_to_dbu [expr {$x + $width}]] \
      [ord::microns_to_dbu $seam_bottom]]
    $blockage setSoft
    puts [format "BLOCKAGE channel at x %.2f to %.2f, y %.2f to %.2f um" $x [expr {$x + $width}] \
      [expr {$south_y + $scan_strip}] $seam_bottom]
  }
}
