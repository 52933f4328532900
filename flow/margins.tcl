# PARTITION MARGIN
# The top routes in a partition's core-to-edge margin, so the partition keeps its own wires in
# its core and in the stretch of margin behind each edge's pins. The abstract blocks exactly that
# area, whatever the router did. The core is grown a little to cover the rails' line ends.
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

# The partition's own area: the grown core, and the margin behind each pin stretch.
proc margin_own_rects {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set cx0 [expr {[ord::dbu_to_microns [$core xMin]] - $::margin_core_bloat}]
  set cy0 [expr {[ord::dbu_to_microns [$core yMin]] - $::margin_core_bloat}]
  set cx1 [expr {[ord::dbu_to_microns [$core xMax]] + $::margin_core_bloat}]
  set cy1 [expr {[ord::dbu_to_microns [$core yMax]] + $::margin_core_bloat}]
  set rects [list [list $cx0 $cy0 $cx1 $cy1]]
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

# The rest of the margin, which the partition's router must leave alone.
proc margin_keepout_rects {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set cx0 [expr {[ord::dbu_to_microns [$core xMin]] - $::margin_core_bloat}]
  set cy0 [expr {[ord::dbu_to_microns [$core yMin]] - $::margin_core_bloat}]
  set cx1 [expr {[ord::dbu_to_microns [$core xMax]] + $::margin_core_bloat}]
  set cy1 [expr {[ord::dbu_to_microns [$core yMax]] + $::margin_core_bloat}]
  set pieces [dict create \
    left [list 0.0 $height] right [list 0.0 $height] bottom [list $cx0 $cx1] top [list $cx0 $cx1]]
  set free [dict create left {} right {} bottom {} top {}]
  dict for {side piece} $pieces {
    set intervals [list $piece]
    foreach span [margin_pin_spans] {
      lassign $span span_side low high
      if {$span_side ne $side} {
        continue
      }
      set left_over {}
      foreach interval $intervals {
        lassign $interval a b
        if {$low > $a} {
          lappend left_over [list $a [expr {min($b, $low)}]]
        }
        if {$high < $b} {
          lappend left_over [list [expr {max($a, $high)}] $b]
        }
      }
      set intervals $left_over
    }
    dict set free $side $intervals
  }
  set rects {}
  foreach interval [dict get $free left] {
    lassign $interval a b
    lappend rects [list 0.0 $a $cx0 $b]
  }
  foreach interval [dict get $free right] {
    lassign $interval a b
    lappend rects [list $cx1 $a $width $b]
  }
  foreach interval [dict get $free bottom] {
    lassign $interval a b
    lappend rects [list $a 0.0 $b $cy0]
  }
  foreach interval [dict get $free top] {
    lassign $interval a b
    lappend rects [list $a $cy1 $b $height]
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
