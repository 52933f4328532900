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
# Cells that the repair left alone are locked, so that only new and resized cells move.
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
# Each net whose pins changed or moved loses its wire and is given to the global router alone.
# The incremental global router of a session that has read a routed database knows no route:
# it rerouted 0 nets and left the repair's new nets with no guide, so the detailed router
# skipped them and 30 nets stayed open with no violation reported. Routing only the listed nets
# keeps every other net's guides and wires.
set pins_after [net_pins]
set rewired 0
set routed_globally 0
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    grt::add_net_to_route $net
    incr routed_globally
  }
  incr rewired
}
puts "ECO ROUND $stage: $rewired nets lose their wires"

# ROUTING
# With no net listed the global router would route every net, so a round that changed none
# goes straight to the detailed router.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $eco_routing_adjustment
if {$routed_globally > 0} {
  global_route -congestion_report_file $build_dir/$::env(OUTPUT_STAGE)_congestion.rpt
}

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

# CONNECTIVITY
# A net with two or more pins and no wire was not routed; the round fails rather than save it.
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 21 "ECO left [llength $unrouted] nets with no wire: [lrange $unrouted 0 9]"
}

set summary [open $build_dir/$::env(OUTPUT_STAGE).changes w]
puts $summary "added $added resized $resized moved $moved removed $removed rewired $rewired"
close $summary
save_stage
