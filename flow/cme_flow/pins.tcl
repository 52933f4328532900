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
set_io_pin_constraint -region top:* -pin_names $north_names
set_io_pin_constraint -region bottom:[expr {$channel_west + 2.0}]-[expr {$channel_east - 2.0}] -pin_names $scan_names

# LANE 2 AND 3 PINS
# Lanes 2 and 3 stand mirrored about x at the top, level with this partition and beside it, so a
# lane pin at height h faces this partition's edge at the lane's height less h. Each context pin
# goes there, on the lane pin's layer and with its size, so that the buses cross the channels
# straight.
set lane_plan [open $build_dir/../cme_lane/pin_plan.txt]
set lane_pins [dict create]
while {[gets $lane_plan line] >= 0} {
  lassign $line name layer x0 y0 x1 y1
  dict set lane_pins $name [list $layer $x0 $y0 $x1 $y1]
}
close $lane_plan
set lane_height [lindex [dict get $lane_pins die] 4]
foreach name [concat $west_names $east_names] {
  regsub {^lane[23]_} $name ctx_ lane_name
  if {![dict exists $lane_pins $lane_name]} {
    utl::error FLW 13 "$name: no lane pin $lane_name in the lane's pin plan"
  }
  lassign [dict get $lane_pins $lane_name] layer x0 y0 x1 y1
  set x [expr {[string match lane2_* $name] ? 0.0 : $die_width}]
  set y [expr {$lane_height - ($y0 + $y1) / 2}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -force_to_die_boundary
}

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
