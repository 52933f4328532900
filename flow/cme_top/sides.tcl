# SIDES OF THE FLOW PARTITION
# u_flow fills the south of the centre column from the core's edge up to the top region, and
# its abstract blocks M1 to M6 over all of it. The placer's and the repair's estimates take a
# net with pins beside u_flow and elsewhere straight across it, in any of its two L shapes, and
# repair buffers dropped on that path land on either side. The global router then finds no
# horizontal track there and goes round through the top region, far longer than estimated.
# Each net is therefore cut at the mouth of the channel beside u_flow, just north of it: the
# pins below that mouth, on the west or the east, hang on a buffer there, so that every
# estimate follows a channel or the top region.
set flow_box [[[ord::get_db_block] findInst u_flow] getBBox]
set edge [ord::microns_to_dbu 2.0]     ;# u_flow's own pins lie just inside its edges
set mouth_buffer BUFx4_ASAP7_75t_L

proc side {box} {
  global flow_box edge
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= [$flow_box yMax] - $edge} {
    return north
  } elseif {$x <= [$flow_box xMin] + $edge} {
    return west
  } elseif {$x >= [$flow_box xMax] - $edge} {
    return east
  }
  return north
}

# A mouth buffer belongs to both sides: the pin that faces its channel counts as that low side,
# the other as north, whatever its place. Its name says which (up: driven from the low side).
proc iterm_side {iterm} {
  set inst [$iterm getInst]
  if {[regexp {_(west|east)_(up|down)_[0-9]+$} [$inst getName] -> low direction]} {
    set input [expr {[[$iterm getMTerm] getName] eq "A"}]
    return [expr {$input == ($direction eq "up") ? $low : "north"}]
  }
  side [$iterm getBBox]
}

proc pin_name {iterm} {
  string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mouths in the top region just north of u_flow's corners, beside each channel. The buffers are
# spread over a band 20 um wide and 4 rows deep there, so that the legalizer need not move
# them far, and kept out of the narrow channels north of the seams.
proc mouth_place {low index} {
  global flow_box
  set column [expr {$index % 20}]
  set row [expr {($index / 20) % 4}]
  set y [expr {[ord::dbu_to_microns [$flow_box yMax]] + 1.0 + 1.08 * $row}]
  if {$low eq "west"} {
    set x [expr {[ord::dbu_to_microns [$flow_box xMin]] + 2.0 + $column}]
  } else {
    set x [expr {[ord::dbu_to_microns [$flow_box xMax]] - 2.0 - $column}]
  }
  list $x $y
}

# Cuts every signal net with pins on a low side and elsewhere. Where the driver is on that side
# the buffer takes the other loads, else that side's loads. A net whose cut would take a port
# is left and counted. A net cut on one side may need a cut on the other once its loads have
# moved, so callers repeat this until it buffers nothing. Returns the number of buffers.
proc isolate_sides {prefix} {
  global mouth_buffer
  set block [ord::get_db_block]
  set cuts {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set skip 0
    set driver_side ""
    set loads [dict create west {} east {} north {}]
    set ports [dict create west 0 east 0 north 0]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {clk axi_clk}} {
        set skip 1
      }
      set port_side [side [[lindex [$bterm getBPins] 0] getBBox]]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver_side $port_side
      } else {
        dict incr ports $port_side
      }
    }
    foreach iterm [$net getITerms] {
      if {[string tolower [[$iterm getMTerm] getName]] eq "clk"} {
        set skip 1
      }
      if {[$iterm isOutputSignal]} {
        set driver_side [iterm_side $iterm]
      } elseif {[$iterm isInputSignal]} {
        dict lappend loads [iterm_side $iterm] $iterm
      }
    }
    if {$skip || $driver_side eq ""} {
      continue
    }
    foreach low {west east} {
      set here [expr {[llength [dict get $loads $low]] + [dict get $ports $low]}]
      set there 0
      foreach other {west east north} {
        if {$other ne $low} {
          incr there [expr {[llength [dict get $loads $other]] + [dict get $ports $other]}]
        }
      }
      if {$driver_side eq $low} {
        incr here
      } else {
        incr there
      }
      if {$here > 0 && $there > 0} {
        lappend cuts [list $net $low $driver_side]
      }
    }
  }

  set buffered 0
  set left 0
  foreach cut $cuts {
    lassign $cut net low driver_side
    set pins {}
    set port_loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set on_low [expr {[iterm_side $iterm] eq $low}]
      if {$on_low != ($driver_side eq $low)} {
        lappend pins [pin_name $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        set on_low [expr {[side [[lindex [$bterm getBPins] 0] getBBox]] eq $low}]
        if {$on_low != ($driver_side eq $low)} {
          incr port_loads
        }
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    if {$port_loads > 0} {
      incr left
      continue
    }
    set direction [expr {$driver_side eq $low ? "up" : "down"}]
    insert_buffer -buffer_cell $mouth_buffer -load_pins [get_pins $pins] \
      -location [mouth_place $low $buffered] -buffer_name ${prefix}_${low}_${direction}_$buffered \
      -net_name ${prefix}_${low}_${direction}_$buffered
    incr buffered
  }
  puts "SIDES: [llength $cuts] cuts at the channel mouths, $buffered buffered, $left left with a port"
  return $buffered
}
