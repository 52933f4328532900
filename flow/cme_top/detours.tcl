source flow/settings.tcl
source flow/stage.tcl
open_stage
set block [ord::get_db_block]

# SIDES OF THE FLOW PARTITION
# u_flow fills the south of the centre column from the core's edge up to the top region, and
# its abstract blocks M1 to M6 over all of it. A net with pins in both the west and the east
# channel below its north edge must go round through the top region, but the placer's and the
# repair's estimates take it straight across, where the global router finds no horizontal track.
# Each such net drives its far pins through a buffer at the mouth of their channel, just north
# of u_flow, so that the estimate follows the real route.
set flow_box [[$block findInst u_flow] getBBox]
set edge [ord::microns_to_dbu 2.0]     ;# u_flow's own pins lie just inside its edges
set detour_buffer BUFx4_ASAP7_75t_L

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
  return over
}

# The buffers stand in the top region beside each channel, spread over a band 20 um wide and
# four rows deep, so that the legalizer need not move them far.
proc mouth_place {far index} {
  global flow_box
  set column [expr {$index % 20}]
  set row [expr {($index / 20) % 4}]
  set y [expr {[ord::dbu_to_microns [$flow_box yMax]] + 1.0 + 1.08 * $row}]
  if {$far eq "west"} {
    set x [expr {[ord::dbu_to_microns [$flow_box xMin]] + 2.0 + $column}]
  } else {
    set x [expr {[ord::dbu_to_microns [$flow_box xMax]] - 2.0 - $column}]
  }
  list $x $y
}

# CROSSING NETS
# Clock nets are left to the tree builder.
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set skip 0
  set driver_side ""
  set loads [dict create west {} east {} north {} over {}]
  set ports [dict create west {} east {} north {} over {}]
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk axi_clk}} {
      set skip 1
    }
    set port_side [side [[lindex [$bterm getBPins] 0] getBBox]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_side $port_side
    } else {
      dict lappend ports $port_side $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[string tolower [[$iterm getMTerm] getName]] eq "clk"} {
      set skip 1
    }
    if {[$iterm isOutputSignal]} {
      set driver_side [side [$iterm getBBox]]
    } else {
      dict lappend loads [side [$iterm getBBox]] $iterm
    }
  }
  if {$skip || $driver_side eq ""} {
    continue
  }
  set on_west [expr {$driver_side eq "west" || [llength [dict get $loads west]] + [llength [dict get $ports west]] > 0}]
  set on_east [expr {$driver_side eq "east" || [llength [dict get $loads east]] + [llength [dict get $ports east]] > 0}]
  if {$on_west && $on_east} {
    lappend crossing [list $net $driver_side $loads $ports]
  }
}

# BUFFERS AT THE CHANNEL MOUTHS
# The far side is the one across from the driver, or the one with fewer loads where the driver
# is north of u_flow. A port among the far loads is left on the net and reported.
set buffered 0
set left {}
foreach entry $crossing {
  lassign $entry net driver_side loads ports
  if {$driver_side eq "west"} {
    set far east
  } elseif {$driver_side eq "east"} {
    set far west
  } else {
    set far [expr {[llength [dict get $loads west]] <= [llength [dict get $loads east]] ? "west" : "east"}]
  }
  if {[llength [dict get $ports $far]] > 0} {
    lappend left "[$net getName] (port [[lindex [dict get $ports $far] 0] getName])"
    continue
  }
  set pins {}
  foreach load [dict get $loads $far] {
    lappend pins [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
  }
  insert_buffer -buffer_cell $detour_buffer -load_pins [get_pins $pins] \
    -location [mouth_place $far $buffered] -buffer_name detour_$buffered -net_name detour_$buffered
  incr buffered
}
puts "DETOURS: [llength $crossing] nets cross u_flow, $buffered buffered at a channel mouth"
if {[llength $left] > 0} {
  utl::warn FLW 90 "[llength $left] crossing nets keep a port on the far side: [lrange $left 0 4]"
}

# LEGALIZE
detailed_placement
check_placement
global_connect
check_supplies
estimate_parasitics -placement
report_stage
save_stage
