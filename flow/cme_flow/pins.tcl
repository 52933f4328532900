# PORT SIDES
# Lane 2 faces the west edge, lane 3 the east edge, and lanes 0 and 1, the dispatcher, clock,
# reset, clear and status the north edge. Scan ports leave through the south edge under the
# centre channel, clear of the macros.
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set west_names {}
set east_names {}
set north_names {}
set scan_names {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[string match scan_* $name]} {
    lappend scan_names $name
  } elseif {[string match lane2_* $name]} {
    lappend west_names $name
  } elseif {[string match lane3_* $name]} {
    lappend east_names $name
  } else {
    lappend north_names $name
  }
}

set channel_west 0
set channel_east $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    if {$x1 < $die_width / 2} {
      set channel_west [expr {max($channel_west, $x1)}]
    } else {
      set channel_east [expr {min($channel_east, $x0)}]
    }
  }
}
set_io_pin_constraint -region left:* -pin_names $west_names
set_io_pin_constraint -region right:* -pin_names $east_names
set_io_pin_constraint -region top:* -pin_names $north_names
set_io_pin_constraint -region bottom:[expr {$channel_west + 2.0}]-[expr {$channel_east - 2.0}] -pin_names $scan_names

# PLACEMENT
# The pins are assigned against a first placement of the cells. Their spacing is the north
# edge shared out among its ports, the most crowded edge.
global_placement -skip_io -density $place_density
set track_pitch 0.048
set pin_spacing [expr {int(($die_width - 4.0) / $track_pitch / [llength $north_names])}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing -min_distance_in_tracks -corner_avoidance 2.0

# The first placement served the pins only.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}
