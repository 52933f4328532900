source flow/settings.tcl
source flow/stage.tcl
source flow/eco_open.tcl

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

# CLOCK DRIVERS
# The repair leaves clock nets alone, so a clock pin over the goal gets a larger driver. A
# resized driver keeps its place, and the wires of its nets are read again after each round.
if {$eco_clock_slew_goal > 0} {
  set clock_slew_goal $eco_clock_slew_goal
  resize_clock_drivers {
    foreach corner $repair_corners {
      read_spef -corner $corner $build_dir/$::env(INPUT_STAGE).spef
    }
  }
}

# REPAIR
repair_design -slew_margin $eco_slew_margin

# FAR LOADS
# repair_design leaves a long net whose driver switches fast but whose far loads are over the
# target (flow partition, net3858: 41 ps at its BUFx6f, 133 ps 50 um away). Each such net gets a
# buffer halfway between its driver and the centre of its late loads, which then drives them, so
# that neither half of the wire is as long.
set slew_target [expr {$eco_slew_limit * (100 - $eco_slew_margin) / 100.0}]
set far_loads [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver_slew 0.0
  set driver ""
  set late {}
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {[$iterm isOutputSignal]} {
      set driver_slew $slew
      set driver [$iterm getInst]
    } elseif {$slew > $slew_target} {
      lappend late $iterm
    }
  }
  if {[llength $late] > 0 && $driver ne "" && $driver_slew <= $slew_target} {
    dict set far_loads [$net getName] [list $driver $late]
  }
}
if {$eco_far_load_buffer eq ""} {
  set far_loads {}
}
set far_load_count 0
dict for {name loads} $far_loads {
  lassign $loads driver late
  set x 0
  set y 0
  set pins {}
  foreach iterm $late {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
    lappend pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  lassign [$driver getLocation] driver_x driver_y
  set location [list [ord::dbu_to_microns [expr {($x / [llength $late] + $driver_x) / 2}]] \
    [ord::dbu_to_microns [expr {($y / [llength $late] + $driver_y) / 2}]]]
  # Without names of its own the command crashed in makeNewInstName.
  set buffer_name ${stage}_far_load_[incr far_load_count]
  insert_buffer -buffer_cell $eco_far_load_buffer -net [string map {\\ {}} $name] -load_pins $pins \
    -location $location -buffer_name $buffer_name -net_name ${buffer_name}_net
  puts "ECO ROUND $stage: buffer at $location for [llength $pins] far loads of $name"
}
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move. Clock
# cells are locked even when resized, and the cells that a larger one overlaps move instead.
set locked {}
set clock_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places_before $name]} {
    continue
  }
  set resized_here [expr {[lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]}]
  if {[dict exists $clock_cells_before $name] && $resized_here} {
    lappend clock_boxes [$inst getBBox]
  }
  if {!$resized_here || [dict exists $clock_cells_before $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach box $clock_boxes {
  foreach inst $locked {
    set other [$inst getBBox]
    if {![dict exists $clock_cells_before [$inst getName]] && [$other xMin] < [$box xMax] && [$box xMin] < [$other xMax] &&
        [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
      $inst setPlacementStatus PLACED
    }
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
set added_masters [dict create]
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    dict incr added_masters [lindex $place 0]
  }
}
dict for {master count} $added_masters {
  puts "ECO ROUND $stage: added $count $master"
}
if {[llength $clock_changes] > 0} {
  utl::error FLW 20 "ECO changed the clock tree beyond resizing: [lrange $clock_changes 0 9]"
}

# CHANGES AGAINST THE START
# A stepping's ECO may add or move only a share of the start database's standard cells, counted
# over all its rounds, so a round stops before routing once either count is over it. The first
# repair round keeps the start's places, which a swap round before it leaves as they were.
proc standard_cell {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  expr {$master ne "NULL" && [$master getType] eq "CORE" &&
    ![string match TAPCELL* $master_name] && ![string match FILLER* $master_name] && ![string match DECAP* $master_name]}
}

if {$eco_cell_limit_pct > 0} {
  set start_file $build_dir/eco_start.places
  if {![file exists $start_file]} {
    set channel [open $start_file w]
    puts $channel $places_before
    close $channel
  }
  set channel [open $start_file]
  set places_start [read $channel]
  close $channel
  set start_cells 0
  dict for {name place} $places_start {
    if {[standard_cell [lindex $place 0]]} {
      incr start_cells
    }
  }
  set added_since_start 0
  set moved_since_start 0
  dict for {name place} $places_after {
    if {![standard_cell [lindex $place 0]]} {
      continue
    }
    if {![dict exists $places_start $name]} {
      incr added_since_start
    } elseif {[lrange [dict get $places_start $name] 1 end] ne [lrange $place 1 end]} {
      incr moved_since_start
    }
  }
  set cell_limit [expr {int($eco_cell_limit_pct * $start_cells / 100.0)}]
  puts "ECO ROUND $stage: since the start, $added_since_start cells added and $moved_since_start moved,\
    limit $cell_limit ($eco_cell_limit_pct% of $start_cells standard cells)"
  if {$added_since_start > $cell_limit || $moved_since_start > $cell_limit} {
    utl::error FLW 22 "ECO over its cell limit of $cell_limit: $added_since_start added, $moved_since_start moved"
  }
}

# WIRES OF CHANGED NETS
# Each net whose pins changed or moved loses its wire and is given to the global router alone.
# The incremental global router of a session that has read a routed database knows no route:
# it rerouted 0 nets and left the repair's new nets with no guide, so the detailed router
# skipped them and 30 nets stayed open with no violation reported. Routing only the listed nets
# keeps every other net's guides and wires. A net that came in with no wire is routed too.
#
# Where eco_full_reroute is set, every signal net loses its wire and the whole block is routed
# again from a global route of all nets. The top's round that rerouted only its 1,954 changed
# nets stopped at 3,191 violations (2,151 shorts) from its fifth iteration to its 64th, and the
# flow partition's B round at 46, where each block routed from its own global route had ended
# clean.
set pins_after [net_pins]
set rewired 0
set routed_globally 0
dict for {name pins} $pins_after {
  set net [$block findNet $name]
  set unchanged [expr {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins}]
  set open [expr {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
  if {$unchanged && !$open && !$eco_full_reroute} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {!$eco_full_reroute} {
      grt::add_net_to_route $net
    }
    incr routed_globally
  }
  incr rewired
}
puts "ECO ROUND $stage: $rewired nets lose their wires"

# ROUTING
# With no net listed the global router routes every net, which a full reroute wants; a round
# that changed no net goes straight to the detailed router.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $eco_routing_adjustment
if {$routed_globally > 0} {
  global_route -congestion_report_file $build_dir/$::env(OUTPUT_STAGE)_congestion.rpt
}

# The router can stop with DRT-1231, a pin without an access point, in one of its optimization
# iterations (its pin access step had found every pin accessible), on a net that the round did
# not touch (a flop's D and SE on the lane, with no new cell beside it). That net loses its wire
# too, and the route runs again with another seed for the router's ordering. Where the pin's net
# has no wire left to free, every other signal net of that cell loses its wire instead; after a
# full reroute no net has a wire, and only the seed changes. The error's own message is only its
# code, so the pin is read from the router's output.
set route_options {}
for {set attempt 0} {[catch {tee -variable route_log [list route_details {*}$route_options]} message]} {incr attempt} {
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set route_options [list -or_seed [expr {$attempt + 2}]]
  set nets {}
  foreach {line word} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    if {![regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      continue
    }
    set pin_net [[$inst findITerm $pin_name] getNet]
    set cell_nets [list $pin_net]
    if {$pin_net ne "NULL" && [$pin_net getWire] eq "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [[$iterm getNet] getSigType] ne "CLOCK"} {
          lappend cell_nets [$iterm getNet]
        }
      }
    }
    foreach net $cell_nets {
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend nets [$net getName]
      }
    }
  }
  if {[llength $nets] == 0 && !$eco_full_reroute} {
    error "DRT-1231 names no net that has a wire"
  }
  puts "ECO ROUND $stage: DRT-1231, routing again with $route_options, freed nets: $nets"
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
