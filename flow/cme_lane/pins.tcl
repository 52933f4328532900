# PORT SIDES
# Every port but scan faces the centre column from the east edge, spread over its height.
# Scan ports leave through the south edge under the front end, clear of the macros.
set scan_names {}
set east_names {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[string match scan_* $name]} {
    lappend scan_names $name
  } else {
    lappend east_names $name
  }
}
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set macro_row_end 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_row_end [expr {max($macro_row_end, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}
set_io_pin_constraint -region right:* -pin_names $east_names
set_io_pin_constraint -region bottom:[expr {$macro_row_end + 2.0}]-[expr {$die_width - 2.0}] -pin_names $scan_names

# SPREAD
# The pins are assigned against a first placement of the cells, and their spacing is the whole
# edge shared out, so that they spread over it.
global_placement -skip_io -density $place_density
set track_pitch 0.048
set pin_spacing [expr {int(($die_height - 4.0) / $track_pitch / [llength $east_names])}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing -min_distance_in_tracks -corner_avoidance 2.0

# The first placement served the pins only.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}
