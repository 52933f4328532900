source flow/settings.tcl
set database [expr {[info exists ::env(BUDGET_DB)] ? $::env(BUDGET_DB) : "$build_dir/grt.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CUTS
# Each channel is cut across at five places along it, and the busiest cut counts. A wire along
# the channel crosses a cut on a layer whose preferred direction runs with the channel, so its
# tracks there are the channel's budget.
set boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      ord::dbu_to_microns $value
    }]
  }
}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_flow} {
  if {![dict exists $boxes $name]} {
    puts "ERROR no partition $name in $database"
    exit 1
  }
  lassign [dict get $boxes $name] ${name}_x0 ${name}_y0 ${name}_x1 ${name}_y1
}
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set cuts [list \
  "west channel" VERTICAL $u_lane2_x1 $u_flow_x0 $u_flow_y0 $u_lane2_y1 \
  "east channel" VERTICAL $u_flow_x1 $u_lane3_x0 $u_flow_y0 $u_lane3_y1 \
  "west seam" HORIZONTAL $u_lane2_y1 $u_lane0_y0 $core_x0 $u_lane2_x1 \
  "east seam" HORIZONTAL $u_lane3_y1 $u_lane1_y0 $u_lane3_x0 $core_x1]

# TRACKS AND STRAPS
proc tracks_between {layer low high} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return 0
  }
  set count 0
  set positions [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  foreach position $positions {
    set position [ord::dbu_to_microns $position]
    if {$position > $low && $position < $high} {
      incr count
    }
  }
  return $count
}

# Tracks under a supply strap that crosses the cut inside the channel.
proc strapped_tracks {layer direction low high at} {
  set pitch [ord::dbu_to_microns [$layer getPitch]]
  set covered 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
        if {$direction eq "VERTICAL"} {
          set across [list $x0 $x1]
          set along [list $y0 $y1]
        } else {
          set across [list $y0 $y1]
          set along [list $x0 $x1]
        }
        if {[lindex $along 0] > $at || [lindex $along 1] < $at} {
          continue
        }
        set overlap [expr {min($high, [lindex $across 1]) - max($low, [lindex $across 0])}]
        if {$overlap > 0} {
          set covered [expr {$covered + $overlap + $pitch}]
        }
      }
    }
  }
  return [expr {int($covered / $pitch)}]
}

# WIRES ACROSS THE CUTS
# Global-route guides: one wire for each net and layer whose guide crosses the cut in the channel.
proc wires_across {direction low high at} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
      set layer [[$guide getLayer] getName]
      if {$direction eq "VERTICAL"} {
        set inside [expr {$x1 > $low && $x0 < $high && $y0 < $at && $y1 > $at}]
      } else {
        set inside [expr {$y1 > $low && $y0 < $high && $x0 < $at && $x1 > $at}]
      }
      if {$inside} {
        dict set wires $layer [$net getName] 1
      }
    }
  }
  return $wires
}

set guides 0
foreach net [$block getNets] {
  incr guides [llength [$net getGuides]]
}
if {$guides == 0} {
  puts "ERROR $database has no global-route guides"
  exit 1
}

puts [format "%-13s %-6s %7s %7s %7s %7s %6s" channel layer tracks straps free wires use]
foreach {name direction low high start end} $cuts {
  if {$high - $low <= 0} {
    puts "ERROR $name has no width ($low to $high um)"
    exit 1
  }
  set busiest -1
  foreach fraction {0.1 0.3 0.5 0.7 0.9} {
    set place [expr {$start + ($end - $start) * $fraction}]
    set found [wires_across $direction $low $high $place]
    set total 0
    dict for {layer nets} $found {
      incr total [dict size $nets]
    }
    if {$total > $busiest} {
      set busiest $total
      set wires $found
      set at $place
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne $direction} {
      continue
    }
    set level [$layer getRoutingLevel]
    if {$level < [[$tech findLayer $min_routing_layer] getRoutingLevel] ||
        $level > [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
      continue
    }
    set tracks [tracks_between $layer $low $high]
    set straps [expr {min($tracks, [strapped_tracks $layer $direction $low $high $at])}]
    set free [expr {$tracks - $straps}]
    set count [expr {[dict exists $wires [$layer getName]] ? [dict size [dict get $wires [$layer getName]]] : 0}]
    set use [expr {$free > 0 ? 100.0 * $count / $free : 0.0}]
    puts [format "%-13s %-6s %7d %7d %7d %7d %5.0f%%" $name [$layer getName] $tracks $straps $free $count $use]
  }
  puts [format "%-13s width %.2f um, busiest cut at %.2f um" $name [expr {$high - $low}] $at]
}
