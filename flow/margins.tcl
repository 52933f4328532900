# PARTITION MARGIN
# The top routes in a partition's core-to-edge margin where it faces a channel or a seam, so the
# partition keeps its own wires out of that margin except behind its pins. The abstract blocks
# exactly the partition's own area, whatever the router did. The core is grown a little to cover
# the rails' line ends.
set margin_core_bloat 0.1
set margin_pin_pad 0.5

# Edge stretches that hold pins, as {side low high} in um along the edge.
proc margin_pin_spans {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set spans [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [ord::dbu_to_microns [$box xMin]]
        set y0 [ord::dbu_to_microns [$box yMin]]
        set x1 [ord::dbu_to_microns [$box xMax]]
        set y1 [ord::dbu_to_microns [$box yMax]]
        if {[$box xMin] == [$die xMin]} {
          set entry [list left $y0 $y1]
        } elseif {[$box xMax] == [$die xMax]} {
          set entry [list right $y0 $y1]
        } elseif {[$box yMin] == [$die yMin]} {
          set entry [list bottom $x0 $x1]
        } elseif {[$box yMax] == [$die yMax]} {
          set entry [list top $x0 $x1]
        } else {
          utl::error FLW 90 "pin [$bterm getName] is not on the die edge"
        }
        lassign $entry side low high
        if {[dict exists $spans $side]} {
          lassign [dict get $spans $side] old_low old_high
          set low [expr {min($low, $old_low)}]
          set high [expr {max($high, $old_high)}]
        }
        dict set spans $side [list $low $high]
      }
    }
  }
  set padded {}
  dict for {side span} $spans {
    lassign $span low high
    lappend padded [list $side [expr {$low - $::margin_pin_pad}] [expr {$high + $::margin_pin_pad}]]
  }
  return $padded
}

# Sides of each partition that face the top's channels and seams, in the partition's own
# orientation. The other sides face the die's edge, where the top routes nothing, and stay the
# partition's: a lane kept out of all four margins routed globally for 21 minutes and left its
# class map's clocks at 450 ps.
set margin_top_sides {cme_lane {bottom} cme_flow {left right top}}

proc margin_geometry {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set cx0 [expr {[ord::dbu_to_microns [$core xMin]] - $::margin_core_bloat}]
  set cy0 [expr {[ord::dbu_to_microns [$core yMin]] - $::margin_core_bloat}]
  set cx1 [expr {[ord::dbu_to_microns [$core xMax]] + $::margin_core_bloat}]
  set cy1 [expr {[ord::dbu_to_microns [$core yMax]] + $::margin_core_bloat}]
  return [list $width $height $cx0 $cy0 $cx1 $cy1]
}

proc margin_pin_rects {} {
  lassign [margin_geometry] width height cx0 cy0 cx1 cy1
  set rects {}
  foreach span [margin_pin_spans] {
    lassign $span side low high
    set low [expr {max(0.0, $low)}]
    switch $side {
      left { lappend rects [list 0.0 $low $cx0 [expr {min($height, $high)}]] }
      right { lappend rects [list $cx1 $low $width [expr {min($height, $high)}]] }
      bottom { lappend rects [list $low 0.0 [expr {min($width, $high)}] $cy0] }
      top { lappend rects [list $low $cy1 [expr {min($width, $high)}] $height] }
    }
  }
  return $rects
}

proc margin_top_facing {side} {
  expr {$side in [dict get $::margin_top_sides $::design]}
}

# A rectangle less another, as up to four rectangles.
proc rect_minus {rect cut} {
  lassign $rect x0 y0 x1 y1
  lassign $cut a0 b0 a1 b1
  if {$a0 >= $x1 || $a1 <= $x0 || $b0 >= $y1 || $b1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$b0 > $y0} { lappend pieces [list $x0 $y0 $x1 $b0] }
  if {$b1 < $y1} { lappend pieces [list $x0 $b1 $x1 $y1] }
  set middle0 [expr {max($y0, $b0)}]
  set middle1 [expr {min($y1, $b1)}]
  if {$a0 > $x0} { lappend pieces [list $x0 $middle0 $a0 $middle1] }
  if {$a1 < $x1} { lappend pieces [list $a1 $middle0 $x1 $middle1] }
  return $pieces
}

# The partition's own area: the grown core, the pins' stretches, and the margin along the sides
# that face the die's edge, less the corners next to a side that faces the top.
proc margin_own_rects {} {
  lassign [margin_geometry] width height cx0 cy0 cx1 cy1
  set rects [list [list $cx0 $cy0 $cx1 $cy1]]
  set strips [dict create left [list 0.0 $cy0 $cx0 $cy1] right [list $cx1 $cy0 $width $cy1] \
    bottom [list $cx0 0.0 $cx1 $cy0] top [list $cx0 $cy1 $cx1 $height]]
  dict for {side strip} $strips {
    if {![margin_top_facing $side]} {
      lappend rects $strip
    }
  }
  set corners [list {left bottom} [list 0.0 0.0 $cx0 $cy0] {right bottom} [list $cx1 0.0 $width $cy0] \
    {left top} [list 0.0 $cy1 $cx0 $height] {right top} [list $cx1 $cy1 $width $height]]
  foreach {sides corner} $corners {
    if {![margin_top_facing [lindex $sides 0]] && ![margin_top_facing [lindex $sides 1]]} {
      lappend rects $corner
    }
  }
  return [concat $rects [margin_pin_rects]]
}

# The margin along the sides that face the top, corners included, less the pins' stretches.
proc margin_keepout_rects {} {
  lassign [margin_geometry] width height cx0 cy0 cx1 cy1
  set strips [dict create left [list 0.0 0.0 $cx0 $height] right [list $cx1 0.0 $width $height] \
    bottom [list 0.0 0.0 $width $cy0] top [list 0.0 $cy1 $width $height]]
  set rects {}
  dict for {side strip} $strips {
    if {[margin_top_facing $side]} {
      lappend rects $strip
    }
  }
  foreach cut [margin_pin_rects] {
    set left_over {}
    foreach rect $rects {
      lappend left_over {*}[rect_minus $rect $cut]
    }
    set rects $left_over
  }
  return [lmap rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x1 - $x0 < 0.01 || $y1 - $y0 < 0.01} continue
    set rect
  }]
}

# Routing obstructions on every layer the partition routes on.
proc margin_keepouts {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set top [[$tech findLayer $::max_routing_layer] getRoutingLevel]
  set count 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top} {
      continue
    }
    foreach rect [margin_keepout_rects] {
      lassign [lmap value $rect {ord::microns_to_dbu $value}] x0 y0 x1 y1
      odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
      incr count
    }
  }
  puts "MARGIN: $count routing obstructions outside the core and the pin stretches"
}
