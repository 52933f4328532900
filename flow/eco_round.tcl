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

# INCREMENTAL GLOBAL ROUTE
# Unless every net is routed again, the global router starts here, before any edit: it loads
# the routed database's guides of every net (OpenROAD keeps them in the database), so that the
# nets the round changes are routed around the others' usage and not on an empty grid. The
# round's earlier global route of the listed nets alone, on a grid that held no other net,
# gave guides through full channels: the top's detailed route then stopped at 3,191 violations
# (2,151 shorts between rerouted and untouched nets) and the flow partition's at 46.
if {!$eco_full_reroute} {
  if {![grt::have_routes]} {
    utl::error FLW 23 "ECO: the routed database holds no global route guides to route against"
  }
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $eco_routing_adjustment
  global_route -start_incremental
}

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
# that neither half of the wire is as long. With eco_far_load_slow_drivers, a net whose driver is
# over the target as well gets one too.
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
      set driver_iterm $iterm
    } elseif {$slew > $slew_target} {
      lappend late $iterm
    }
  }
  if {[llength $late] > 0 && $driver ne "" && ($driver_slew <= $slew_target || $eco_far_load_slow_drivers)} {
    dict set far_loads [$net getName] [list $driver $late $driver_iterm]
  }
}
if {$eco_far_load_buffer eq ""} {
  set far_loads {}
}
# A cell stands for its pins by its origin. A partition's pins lie on its edges, up to 300 um from
# its origin: the B top's round 0 put a buffer for u_flow/lane0_load_data[9], a pin on u_flow's
# north edge at (192.1, 105.8) um, halfway from u_flow's origin at (155.5, 2.2) um, and the wire
# from the pin to that buffer then read 209 ps at the pin and 232 ps at the buffer. A hardened
# block stands for its pin by the pin itself.
proc far_load_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return [$inst getLocation]
}
set far_load_count 0
dict for {name loads} $far_loads {
  lassign $loads driver late driver_iterm
  set x 0
  set y 0
  set pins {}
  foreach iterm $late {
    lassign [far_load_point $iterm] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
    lappend pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  lassign [far_load_point $driver_iterm] driver_x driver_y
  set location [list [ord::dbu_to_microns [expr {($x / [llength $late] + $driver_x) / 2}]] \
    [ord::dbu_to_microns [expr {($y / [llength $late] + $driver_y) / 2}]]]
  # Without names of its own the command crashed in makeNewInstName.
  set buffer_name ${stage}_far_load_[incr far_load_count]
  insert_buffer -buffer_cell $eco_far_load_buffer -net [string map {\\ {}} $name] -load_pins $pins \
    -location $location -buffer_name $buffer_name -net_name ${buffer_name}_net
  puts "ECO ROUND $stage: buffer at $location for [llength $pins] far loads of $name"
}
# OUTPUT PORTS
# repair_design resizes the driver of a net that reaches an output port but adds no buffer on it:
# the top's scan_out[13] ran 94 um from its buffer in the channel to its pin on the south edge,
# at 277 ps. Each output port over the target gets a buffer halfway between its driver and its
# pin, which then drives the port.
set port_count 0
if {$eco_port_buffer ne ""} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set port [get_ports -quiet [string map {\\ {}} [$bterm getName]]]
    if {$port eq ""} {
      continue
    }
    set slew [expr {max([get_property $port slew_max], [get_property [sta::get_port_pin $port] slew_max])}]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$slew <= $slew_target || $driver eq ""} {
      continue
    }
    set box [$bterm getBBox]
    lassign [$driver getLocation] driver_x driver_y
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 4 + $driver_x / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 4 + $driver_y / 2}]]]
    set buffer_name ${stage}_port_[incr port_count]
    insert_buffer -buffer_cell $eco_port_buffer -net [string map {\\ {}} [$net getName]] -location $location \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    puts "ECO ROUND $stage: buffer at $location for port [$bterm getName] at [format %.1f $slew] ps"
  }
}

repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
if {[info exists eco_hold_swaps] && [dict size $eco_hold_swaps] > 0} {
  source flow/eco_hold_swap.tcl
}
repair_timing -hold -hold_margin [expr {$hold_margin + $eco_hold_repair_margin}] -setup_margin $eco_setup_margin

# FAR-LOAD BUFFERS OUT OF PLACE
# With eco_far_load_replace_um, a far-load buffer of an earlier round on a hardened block's pin
# that stands more than that far from halfway between its driver's pin and the centre of its
# loads' pins is moved there, and legalized with the new cells. The B top's round 0 placed such
# buffers from the partitions' origins (see far_load_point). Buffers between standard cells stay:
# the B top's stood up to 23 um from their midpoints, where legalization had put them.
set relocated [dict create]
if {$eco_far_load_replace_um > 0} {
  foreach inst [$block getInsts] {
    if {![string match *_far_load_* [$inst getName]] || [dict exists $places_before [$inst getName]] == 0} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set driver_point ""
    set on_block 0
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_point [far_load_point $iterm]
        set on_block [expr {$on_block || [[[$iterm getInst] getMaster] isBlock]}]
      }
    }
    set x 0
    set y 0
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
        lassign [far_load_point $iterm] load_x load_y
        incr x $load_x
        incr y $load_y
        incr loads
        set on_block [expr {$on_block || [[[$iterm getInst] getMaster] isBlock]}]
      }
    }
    if {$driver_point eq "" || $loads == 0 || !$on_block} {
      continue
    }
    lassign $driver_point driver_x driver_y
    set target_x [expr {($x / $loads + $driver_x) / 2}]
    set target_y [expr {($y / $loads + $driver_y) / 2}]
    lassign [$inst getLocation] inst_x inst_y
    set distance [ord::dbu_to_microns [expr {abs($target_x - $inst_x) + abs($target_y - $inst_y)}]]
    if {$distance > $eco_far_load_replace_um} {
      $inst setLocation $target_x $target_y
      dict set relocated [$inst getName] 1
      puts [format "ECO ROUND %s: far-load buffer %s moved %.1f um, to (%.3f, %.3f)" $stage [$inst getName] \
        $distance [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y]]
    }
  }
}

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move. Clock
# cells are locked even when resized, and the cells that a larger one overlaps move instead.
set locked {}
set clock_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places_before $name] || [dict exists $relocated $name]} {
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
# Each net whose pins changed or moved loses its wire. The incremental global router routes the
# nets that the round changed (its own record of them) against every other net's guides. A net
# that came in with no wire keeps the guides it has and is routed by the detailed router.
#
# Where eco_full_reroute is set, every signal net loses its wire and the whole block is routed
# again from a global route of all nets.
set pins_after [net_pins]
set rewired 0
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
  incr rewired
}
puts "ECO ROUND $stage: $rewired nets lose their wires"

# ROUTING
if {$eco_full_reroute} {
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $eco_routing_adjustment
  global_route -congestion_report_file $build_dir/$::env(OUTPUT_STAGE)_congestion.rpt
} else {
  global_route -end_incremental -congestion_report_file $build_dir/$::env(OUTPUT_STAGE)_congestion.rpt
}
# WIRES FROM GUIDES
# Where eco_route_from_guides is set, every signal and clock net loses its wire once the global
# router has given the changed nets their guides, and the detailed router routes the whole block
# again along the guides it has: the unchanged nets along the A route's own guides, so their
# topology and layers stay. Kept wires beside rerouted ones had stalled every B route so far:
# DRT-1231 at untouched flops' pins in a later iteration, on both partitions (runs/b_eco_routes_3.rst).
if {$eco_route_from_guides} {
  set freed_all 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr freed_all
  }
  puts "ECO ROUND $stage: every net routed again along its guides, $freed_all nets lose their wires"
  incr rewired $freed_all
}

# A net with no guide would be skipped by the detailed router without a violation.
set unguided {}
dict for {name pins} $pins_after {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 24 "ECO: [llength $unguided] nets to route have no guide: [lrange $unguided 0 9]"
}

# WIRES OVER CHANGED CELLS
# The detailed router keeps every wire that it was given. In the flow partition's B round a kept
# wire ran on M2 over a new buffer's output pin (u_lookup/_00531_ over wire8043/Y) and stayed
# there for 20 iterations. Where eco_free_over_changes is set, each signal net with a wire or via
# up to M3 within that distance of a new, resized or moved cell loses its wire and keeps its
# guides. Clock nets keep their wires.
if {$eco_free_over_changes > 0 && !$eco_route_from_guides} {
  set reach [ord::microns_to_dbu $eco_free_over_changes]
  set bucket_size [ord::microns_to_dbu 2]
  set areas [dict create]
  dict for {name place} $places_after {
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} {
      continue
    }
    set box [[$block findInst $name] getBBox]
    set area [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    for {set i [expr {[lindex $area 0] / $bucket_size}]} {$i <= [lindex $area 2] / $bucket_size} {incr i} {
      for {set j [expr {[lindex $area 1] / $bucket_size}]} {$j <= [lindex $area 3] / $bucket_size} {incr j} {
        dict lappend areas $i,$j $area
      }
    }
  }
  set low_layers {M1 M2 M3 V0 V1 V2 V3}
  set freed_over 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set path_iterator [odb::dbWirePathItr]
    $path_iterator begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set hit 0
    while {!$hit && [$path_iterator getNextPath $path]} {
      while {!$hit && [$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $low_layers} {
          continue
        }
        for {set i [expr {[$shape xMin] / $bucket_size}]} {!$hit && $i <= [$shape xMax] / $bucket_size} {incr i} {
          for {set j [expr {[$shape yMin] / $bucket_size}]} {!$hit && $j <= [$shape yMax] / $bucket_size} {incr j} {
            if {![dict exists $areas $i,$j]} {
              continue
            }
            foreach area [dict get $areas $i,$j] {
              lassign $area x0 y0 x1 y1
              if {[$shape xMin] < $x1 && $x0 < [$shape xMax] && [$shape yMin] < $y1 && $y0 < [$shape yMax]} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      odb::dbWire_destroy [$net getWire]
      incr freed_over
    }
  }
  puts "ECO ROUND $stage: $freed_over nets with wires over the changed cells lose their wires"
  incr rewired $freed_over
}

# CLOCK RULE BELOW THE CLOCK LAYERS
# The tree's non-default rule doubles the spacing on every layer, but clock nets are routed from
# eco_clock_rule_layer up, and below it run only the stubs to their pins. There the doubled
# spacing can't always be met: clkbuf_3_0_0_clk/A of the flow partition is drawn 18 nm from its
# own rail. That A database routed again unchanged held ten such markers at clock buffer pins,
# and its B round kept them for 20 iterations. Below that layer the rule takes the layer's own
# width and spacing.
if {$eco_clock_rule_layer ne ""} {
  set tech [[ord::get_db] getTech]
  set rule_level [[$tech findLayer $eco_clock_rule_layer] getRoutingLevel]
  foreach rule [$block getNonDefaultRules] {
    foreach layer [$tech getLayers] {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL" || [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] >= $rule_level} {
        continue
      }
      $layer_rule setWidth [$layer getWidth]
      $layer_rule setSpacing [$layer getSpacing]
      puts "ECO ROUND $stage: rule [$rule getName] on [$layer getName] at width [$layer getWidth], spacing [$layer getSpacing]"
    }
  }
}

# PINS WITHOUT ACCESS
# A pin's net, and where that net has no wire left the cell's other signal nets, lose their wires.
proc free_pin_nets {block pin_names} {
  set nets {}
  foreach word $pin_names {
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
  return $nets
}

# Where eco_route_fresh_session is set, a DRT-1231 ends the session, its pins are added to the
# round's access list, and the driver runs the round again in a new session, which frees those
# pins' nets before its first route. Every stalled route so far had been a session's second
# route after DRT-1231.
set access_file $build_dir/$::env(OUTPUT_STAGE).access
if {$eco_route_fresh_session && [file exists $access_file]} {
  set channel [open $access_file]
  set listed [split [string trim [read $channel]] "\n"]
  close $channel
  set nets [free_pin_nets $block $listed]
  puts "ECO ROUND $stage: pins without access in an earlier session: $listed; freed nets: $nets"
  incr rewired [llength $nets]
}

# ROUTE
# The router can stop with DRT-1231, a pin without an access point, in one of its optimization
# iterations (its pin access step had found every pin accessible), on a net that the round did
# not touch (a flop's D and SE on the lane, with no new cell beside it). That net loses its wire
# too, and the route runs again with another seed for the router's ordering. Where the pin's net
# has no wire left to free, every other signal net of that cell loses its wire instead; after a
# full reroute no net has a wire, and only the seed changes. The error's own message is only its
# code, so the pin is read from the router's output.
set route_end_iteration $eco_route_end_iteration
set route_options {}
for {set attempt 0} {[catch {tee -variable route_log [list route_details {*}$route_options]} message]} {incr attempt} {
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set pins {}
  foreach {line word} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    lappend pins $word
  }
  if {$eco_route_fresh_session} {
    set channel [open $access_file a]
    puts $channel [join $pins "\n"]
    close $channel
    error "ECO ROUND $stage: DRT-1231 at $pins, listed for a new session"
  }
  set route_options [list -or_seed [expr {$attempt + 2}]]
  set nets [free_pin_nets $block $pins]
  if {[llength $nets] == 0 && !$eco_full_reroute && !$eco_route_from_guides} {
    error "DRT-1231 names no net that has a wire"
  }
  puts "ECO ROUND $stage: DRT-1231, routing again with $route_options, freed nets: $nets"
  incr rewired [llength $nets]
}
# A STALLED ROUTE
# The detailed router can stall on a round's nets: the flow partition's B round held 48
# violations (shorts and spacing between new nets and untouched ones) from its fifth iteration to
# its 64th. The round's route stops at eco_route_end_iteration; each signal net named in a
# violation that remains then loses its wire and the router runs again with another seed, up to
# eco_route_retries times. Supply nets keep their wires; a violation against a macro or a supply
# frees only its signal net.
proc route_violation_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set channel [open $report]
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $channel]] {
    foreach word $sources {
      if {[string match net:* $word]} {
        lappend nets [string range $word 4 end]
      }
    }
  }
  close $channel
  return [lsort -unique $nets]
}
for {set retry 1} {$retry <= $eco_route_retries} {incr retry} {
  set drc_report $build_dir/$::env(OUTPUT_STAGE)_drc.rpt
  set freed {}
  foreach name [route_violation_nets $drc_report] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend freed $name
    }
  }
  if {[llength $freed] == 0} {
    break
  }
  puts "ECO ROUND $stage: route retry $retry frees [llength $freed] nets: [lrange $freed 0 19]"
  incr rewired [llength $freed]
  route_details -or_seed [expr {10 + $retry}]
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
