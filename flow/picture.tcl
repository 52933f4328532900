source flow/settings.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
read_db $build_dir/$stage.odb

# PLACEMENT VIEW
# Cells, macros and pins, with the supply grid hidden. A routed stage shows its signal wires too.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
# The final stage's fillers would hide the cells and wires beneath them.
if {$stage in {route eco final}} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
}

# CONGESTION
# The routing congestion map needs the global router's grid, so a congestion picture routes the
# stage's database again in the session, with the top's own layer adjustment.
if {[info exists ::env(PICTURE_CONGESTION)]} {
  foreach lib [corner_liberty_files slow] {
    read_liberty $lib
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $::env(PICTURE_CONGESTION)
  global_route -allow_congestion
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
}
gui::fit

# The offscreen view needs the area and size spelled out.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1600 $::env(PICTURE)
