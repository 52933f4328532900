source flow/settings.tcl
source flow/stage.tcl
source flow/eco_open.tcl
remove_fillers

# CELLS AND NETS BEFORE
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient] \
        [[$inst getMaster] getName]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc clock_cells {} {
  set cells [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  return $cells
}

set places_before [cell_places]
set pins_before [net_pins]
set clock_cells_before [clock_cells]

# REPAIR
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin

# LEGALIZATION
# The incremental global router starts only after the repair, which it stopped with GRT-0703 on
# the routed database. It sees the moves, and the nets that the repair changed are marked below.
# Cells that the repair left alone are locked, so that only new and resized cells move.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $eco_routing_adjustment
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name] &&
      [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# CHANGES
set places_after [cell_places]
set added 0
set resized 0
set moved 0
set removed 0
set clock_changes {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    incr added
    continue
  }
  set before [dict get $places_before $name]
  if {[lindex $before 0] ne [lindex $place 0]} {
    incr resized
  }
  if {[lrange $before 1 end] ne [lrange $place 1 end]} {
    incr moved
    if {[dict exists $clock_cells_before $name]} {
      lappend clock_changes "$name moved"
    }
  }
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    incr removed
    if {[dict exists $clock_cells_before $name]} {
      lappend clock_changes "$name removed"
    }
  }
}
dict for {name unused} [clock_cells] {
  if {![dict exists $clock_cells_before $name]} {
    lappend clock_changes "$name added"
  }
}
puts "ECO ROUND $stage: $added cells added, $resized resized, $moved moved, $removed removed"
if {[llength $clock_changes] > 0} {
  utl::error FLW 20 "ECO changed the clock tree beyond resizing: [lrange $clock_changes 0 9]"
}

# WIRES OF CHANGED NETS
set pins_after [net_pins]
set rewired 0
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rewired
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "ECO ROUND $stage: $rewired nets lose their wires"

# ROUTING
# The router keeps every net that still has its wire and routes the others.
global_route -end_incremental -congestion_report_file $build_dir/$::env(OUTPUT_STAGE)_congestion.rpt


# The router can stop with DRT-1231, a pin without an access point, on a net that the round did
# not touch. That net loses its wire too, and the route runs again.
for {set attempt 0} {[catch {route_details} message]} {incr attempt} {
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set nets {}
  foreach word [regexp -all -inline {[^\s()]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
        set net [[$inst findITerm $pin_name] getNet]
      }
    }
    if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend nets [$net getName]
    }
  }
  if {[llength $nets] == 0} {
    error "DRT-1231 names no net that has a wire: $message"
  }
  puts "ECO ROUND $stage: DRT-1231, rerouting $nets"
  incr rewired [llength $nets]
}
global_connect
check_supplies

set summary [open $build_dir/$::env(OUTPUT_STAGE).changes w]
puts $summary "added $added resized $resized moved $moved removed $removed rewired $rewired"
close $summary
save_stage
