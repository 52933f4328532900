set design $::env(DESIGN)
read_db $::env(PIN_DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]

# EDGE OF EACH PIN
# A pin belongs to the one die edge that its shapes touch. Supply pins are straps, which the
# abstract gives, and have no place in the order.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edges {}
  set layers {}
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
      foreach {edge touches} [list \
          N [expr {[$box yMax] == [$die yMax]}] \
          S [expr {[$box yMin] == [$die yMin]}] \
          E [expr {[$box xMax] == [$die xMax]}] \
          W [expr {[$box xMin] == [$die xMin]}]] {
        if {$touches && $edge ni $edges} {
          lappend edges $edge
        }
      }
    }
  }
  if {[llength $boxes] == 0} {
    utl::error FLW 100 "pin $name has no placed shape"
  }
  if {[llength $edges] != 1} {
    set touched [expr {[llength $edges] ? "the [join $edges { and }] edges" : "no die edge"}]
    utl::error FLW 101 "pin $name touches $touched, so its edge cannot be decided"
  }
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set x [ord::dbu_to_microns [expr {($x_min + $x_max) / 2 - [$die xMin]}]]
  set y [ord::dbu_to_microns [expr {($y_min + $y_max) / 2 - [$die yMin]}]]
  set edge [lindex $edges 0]
  set position [expr {$edge in {N S} ? $x : $y}]
  lappend pins [list $edge $position $name [string tolower [$bterm getIoType]] [join $layers /] $x $y]
}

# ORDER ALONG EACH EDGE
# North and south count from west to east, east and west from south to north.
set order [open $::env(PIN_ORDER_FILE) w]
puts $order [format "%-24s %-6s %-4s %-5s %12s %12s %12s %5s" pin dir edge layer position_um x_um y_um order]
set counts {}
foreach edge {N E S W} {
  set on_edge [lsearch -all -inline -index 0 $pins $edge]
  set index 0
  foreach pin [lsort -real -index 1 [lsort -dictionary -index 2 $on_edge]] {
    lassign $pin edge position name direction layer x y
    puts $order [format "%-24s %-6s %-4s %-5s %12.3f %12.3f %12.3f %5d" $name $direction $edge $layer $position $x $y $index]
    incr index
  }
  lappend counts "$edge $index"
}
close $order
puts "PIN ORDER: [llength $pins] pins, [join $counts {, }]"
