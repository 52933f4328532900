# PORT SIDES
# Ingress and the core reset enter the west seam and the match records leave the east seam,
# between the north and south lanes. The register interface and the clocks come from the north
# edge over the centre column, with clk in its middle. Scan ports leave the south edge through
# the two vertical channels beside u_flow.
set block [ord::get_db_block]
set boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
lassign [dict get $boxes u_lane2] lane2_x0 lane2_y0 lane2_x1 lane2_y1
lassign [dict get $boxes u_lane0] lane0_x0 lane0_y0 lane0_x1 lane0_y1
lassign [dict get $boxes u_lane3] lane3_x0 lane3_y0 lane3_x1 lane3_y1
lassign [dict get $boxes u_flow] flow_x0 flow_y0 flow_x1 flow_y1

set ingress_names {}
set record_names {}
set north_names {}
set scan_input_names {}
set scan_output_names {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[string match seg_* $name] || $name eq "rst_n"} {
    lappend ingress_names $name
  } elseif {[string match match_* $name]} {
    lappend record_names $name
  } elseif {[string match scan_out* $name]} {
    lappend scan_output_names $name
  } elseif {[string match scan_* $name]} {
    lappend scan_input_names $name
  } elseif {$name ne "clk"} {
    lappend north_names $name
  }
}
set centre [expr {($flow_x0 + $flow_x1) / 2}]
set_io_pin_constraint -region left:$lane2_y1-$lane0_y0 -pin_names $ingress_names
set_io_pin_constraint -region right:$lane3_y1-$lane0_y0 -pin_names $record_names
set_io_pin_constraint -region top:$flow_x0-$flow_x1 -pin_names [lsearch -all -inline -not -exact $north_names axi_clk]

# CLOCK PINS
# The tree gives each clock's root net a rule of double spacing, which a pin on the next track
# breaks: the first top route ended with axi_clk's M5 pin 24 nm from s_axi_rvalid and
# s_axi_rdata[17] (4 violations left after 34 iterations). The two clock pins are placed first,
# clk over the middle of u_flow and axi_clk 56 um east of it, each on an M5 track, and the
# other pins keep three tracks away on each side.
set m5 [[ord::get_db_tech] findLayer $pin_layer_vertical]
set m5_grid [$block findTrackGrid $m5]
set m5_x0 [ord::dbu_to_microns [lindex [$m5_grid getGridX] 0]]
set m5_pitch [ord::dbu_to_microns [expr {[lindex [$m5_grid getGridX] 1] - [lindex [$m5_grid getGridX] 0]}]]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set clock_keepout [expr {3.5 * $m5_pitch}]
set exclusions {}
foreach {clock_name offset} [list clk 1.0 axi_clk 56.5] {
  set x [expr {$m5_x0 + round(($centre + $offset - $m5_x0) / $m5_pitch) * $m5_pitch}]
  place_pin -pin_name $clock_name -layer $pin_layer_vertical -location [list $x $die_top] \
    -pin_size [list [ord::dbu_to_microns [$m5 getWidth]] 0.084] -force_to_die_boundary
  lappend exclusions -exclude top:[expr {$x - $clock_keepout}]-[expr {$x + $clock_keepout}]
}
set_io_pin_constraint -region bottom:$lane2_x1-$flow_x0 -pin_names $scan_input_names
set_io_pin_constraint -region bottom:$flow_x1-$lane3_x0 -pin_names $scan_output_names

# PLACEMENT
# The seams hold about 200 pins each in 10.8 um, so pins there sit on every track of M4 and M6.
global_placement -skip_io -density $place_density
place_pins -hor_layers {M4 M6} -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks \
  -corner_avoidance 0 {*}$exclusions

# The first placement served the pins only.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}
