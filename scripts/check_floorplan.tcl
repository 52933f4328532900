source flow/settings.tcl

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/placed.odb"}]
read_db $check_db
set block [ord::get_db_block]
set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# TARGETS BY LEVEL
# Utilization is standard-cell area (taps and fill aside) over placeable area. The placed design
# may sit 2 points under the target or 4 over it, the room that placement repair takes.
set utilization_targets {cme_lane 54 cme_flow 48}
set utilization_below 2.0
set utilization_above 4.0
set top_layers {cme_lane M6 cme_flow M6 cme_top M7}
set orientations {cme_lane {MY R0 MY R0} cme_flow {R0 MY R0 MY} cme_top {R0 R0 MY MX R180}}
set pin_sides {
  cme_lane {scan_* bottom * right}
  cme_flow {scan_* bottom lane2_* left lane3_* right * top}
  cme_top {scan_* bottom seg_* left rst_n left match_* right * top}
}
set max_channel 12.0
set max_facing_gap 24.0        ;# a plain channel and a strip of top rows beside u_flow
# The outlines as derived at RTL freeze, in um: the lane and the flow partition follow from their
# first syntheses at the starting utilization, and the top from them with a strip of its own rows
# beside u_flow.
set outlines {cme_lane {131.784 90.744} cme_flow {120.96 103.68} cme_top {432.054 196.83}}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set by_name {}
foreach macro $macros {
  lappend by_name [list [$macro getName] $macro]
}
set macros {}
foreach entry [lsort -dictionary -index 0 $by_name] {
  lappend macros [lindex $entry 1]
}

# UTILIZATION
# Placeable area is what the rows cover, less hard blockages, counting only row pieces long
# enough to hold cells beside the macros.
if {[dict exists $utilization_targets $design]} {
  set placeable 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box dx]] < $min_row_width} {
      continue
    }
    set area [expr {[microns [$box dx]] * [microns [$box dy]]}]
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        continue
      }
      set hard [$blockage getBBox]
      set dx [expr {min([$box xMax], [$hard xMax]) - max([$box xMin], [$hard xMin])}]
      set dy [expr {min([$box yMax], [$hard yMax]) - max([$box yMin], [$hard yMin])}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area - [microns $dx] * [microns $dy]}]
      }
    }
    set placeable [expr {$placeable + $area}]
  }
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set utilization [expr {100.0 * $cell_area / $placeable}]
  set target [dict get $utilization_targets $design]
  result utilization \
    [expr {$utilization >= $target - $utilization_below && $utilization <= $target + $utilization_above}] \
    [format "%.1f%% (%.1f um2 of cells over %.1f um2 placeable), target %d%% -%.0f/+%.0f" \
      $utilization $cell_area $placeable $target $utilization_below $utilization_above]
}

# OUTLINE
set die [$block getDieArea]
set outline [list [microns [expr {[$die xMax] - [$die xMin]}]] [microns [expr {[$die yMax] - [$die yMin]}]]]
set planned_outline [dict get $outlines $design]
result outline [expr {$outline eq $planned_outline}] "[join $outline { x }] um, frozen [join $planned_outline { x }] um"

# OUTLINE RATIO AND DIE AREA
# The top is a rectangle of about 2.2:1, long west to east. Every level's die stays within the
# die_area_um2 goal of its limits file.
set outline_ratios {cme_top {2.15 2.25}}
lassign $outline width height
if {[dict exists $outline_ratios $design]} {
  lassign [dict get $outline_ratios $design] ratio_min ratio_max
  set ratio [expr {$width / $height}]
  result "outline ratio" [expr {$ratio >= $ratio_min && $ratio <= $ratio_max}] \
    [format "%.3f:1 (%s x %s um), planned %.2f to %.2f" $ratio $width $height $ratio_min $ratio_max]
}

set limits_file signoff/$design.limits.toml
set area_goal ""
if {[file readable $limits_file]} {
  set limits [open $limits_file]
  set table ""
  set figure ""
  set maximum ""
  foreach line [concat [split [read $limits] "\n"] {{[end]}}] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {[string match {\[*} $line]} {
      if {$table eq {[[goal]]} && $figure eq "die_area_um2"} {
        set area_goal $maximum
      }
      set table $line
      set figure ""
      set maximum ""
    } elseif {$table eq {[[goal]]}} {
      regexp {^figure\s*=\s*"([^"]*)"$} $line -> figure
      regexp {^max\s*=\s*([0-9.eE+-]+)$} $line -> maximum
    }
  }
  close $limits
}
set area [expr {$width * $height}]
if {![string is double -strict $area_goal]} {
  result "die area" 0 [format "%.0f um2, no die_area_um2 maximum read from %s" $area $limits_file]
} else {
  result "die area" [expr {$area <= $area_goal}] [format "%.0f um2, goal at most %s um2" $area $area_goal]
}

# KEEP-OUTS
# No standard cell lies within a macro's halo.
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set halo_x [ord::microns_to_dbu $sram_row_halo_x]
  set halo_y [ord::microns_to_dbu $sram_row_halo_y]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend intruders [$inst getName]
    }
  }
}
result keep-outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within a macro halo [lrange $intruders 0 2]"

# MACRO ORIENTATION
# Each macro has the planned orientation, taken in the order of the macros' names, and its pin
# edge faces rows, never the die edge or another macro.
proc pin_side {macro} {
  set box [$macro getBBox]
  set xs 0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set xs [expr {$xs + ([$pin xMin] + [$pin xMax]) / 2}]
    incr count
  }
  expr {$xs / $count < ([$box xMin] + [$box xMax]) / 2 ? "left" : "right"}
}

if {[dict exists $orientations $design]} {
  set planned [dict get $orientations $design]
  set actual {}
  foreach macro $macros {
    lappend actual [$macro getOrient]
  }
  result "macro orientation" [expr {$actual eq $planned}] "[join $actual { }], planned [join $planned { }]"
}
set blind {}
foreach macro $macros {
  set box [$macro getBBox]
  set side [pin_side $macro]
  set probe_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set probe_x [expr {$side eq "left" ? [$box xMin] - [ord::microns_to_dbu [expr {$sram_row_halo_x + 1.0}]] \
    : [$box xMax] + [ord::microns_to_dbu [expr {$sram_row_halo_x + 1.0}]]}]
  set facing_rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$probe_x >= [$row_box xMin] && $probe_x <= [$row_box xMax] &&
        $probe_y >= [$row_box yMin] && $probe_y <= [$row_box yMax]} {
      set facing_rows 1
    }
  }
  if {!$facing_rows} {
    lappend blind "[$macro getName] ($side)"
  }
}
result "macro pins face logic" [expr {[llength $blind] == 0}] \
  "[expr {[llength $macros] - [llength $blind]}] of [llength $macros] [join $blind {, }]"

# CHANNELS
# The seams between the north and south lanes and the vertical channels beside the centre
# column are plain channels of at most 12 um. Each is named by the two blocks across it and
# the axis along which they face. Beside u_flow the plain channel is the part of the gap under
# the placer's soft blockage, and the rest is a strip of the top's own rows.
set channels {
  u_lane0 u_lane2 y
  u_lane1 u_lane3 y
  u_lane2 u_flow x
  u_flow u_lane3 x
  u_lane0 u_flow x
  u_flow u_lane1 x
}
if {$design eq "cme_top"} {
  set wide {}
  set widths {}
  foreach {first second axis} $channels {
    set a [[$block findInst $first] getBBox]
    set b [[$block findInst $second] getBBox]
    if {$axis eq "x"} {
      set gap [microns [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]]
    } else {
      set gap [microns [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]]
    }
    if {$axis eq "x" && "u_flow" in [list $first $second]} {
      set low [expr {min([$a xMax], [$b xMax])}]
      set high [expr {max([$a xMin], [$b xMin])}]
      set plain 0
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] < $high && [$box xMax] > $low} {
          set plain [expr {$plain + min($high, [$box xMax]) - max($low, [$box xMin])}]
        }
      }
      set rows [expr {$gap - [microns $plain]}]
      set gap [microns $plain]
      lappend widths "$first-$second $gap (and $rows of top rows)"
      if {$rows < 0 || $gap > $max_channel} {
        lappend wide "$first-$second $gap um"
      }
      continue
    }
    lappend widths "$first-$second $gap"
    if {$gap <= 0 || $gap > $max_channel} {
      lappend wide "$first-$second $gap um"
    }
  }
  result channels [expr {[llength $wide] == 0}] "[join $widths {, }] um, [llength $wide] outside 0 to $max_channel um"
}

# PIN SIDES
# Each port lies on the edge that the plan gives its interface; the first pattern that matches binds.
set die [$block getDieArea]
set misplaced {}
set rules [dict get $pin_sides $design]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach {pattern side} $rules {
    if {[string match $pattern $name]} {
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set actual [expr {
    [$box xMin] <= [$die xMin] ? "left" :
    [$box xMax] >= [$die xMax] ? "right" :
    [$box yMin] <= [$die yMin] ? "bottom" :
    [$box yMax] >= [$die yMax] ? "top" : "inside"}]
  if {$actual ne $side} {
    lappend misplaced "$name on $actual, not $side"
  }
}
result "pin sides" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] misplaced of [llength [$block getBTerms]] [lrange $misplaced 0 3]"

# SCAN FLOPS
# Every flop is a scan flop whose enable reaches the scan_en port through buffers alone.
# Chains may still be unstitched.
proc driving_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set plain {}
set loose {}
set scan_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [driving_port $enable] ne "scan_en"} {
      lappend loose [$inst getName]
    }
  }
}
result "scan flops" [expr {[llength $plain] == 0 && [llength $loose] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain] plain flops [lrange $plain 0 2], [llength $loose] without scan_en [lrange $loose 0 2]"

# PARTNER PINS
# Where two partitions' pin edges face each other across a plain channel, each net's two pins
# must stand opposite each other on one layer, so that the top routes the channel straight.
# The tolerance of two M4 tracks (0.096 um) allows a pin snapped one track off its partner's
# grid, and stays under the 0.144 um between neighbouring pins, so a pin that sits in its
# neighbour's place fails. Clock nets come from the clock tree and are left out.
set partner_tolerance 0.096
proc edge_of {inst iterm} {
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  expr {
    [$pin xMin] <= [$box xMin] ? "left" :
    [$pin xMax] >= [$box xMax] ? "right" :
    [$pin yMin] <= [$box yMin] ? "bottom" :
    [$pin yMax] >= [$box yMax] ? "top" : "inside"}
}

proc pin_layers {iterm} {
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

# The gap between the facing edges of two boxes, or an empty string where the edges given
# don't face each other across a channel of positive width with overlapping spans.
proc facing_gap {first first_edge second second_edge} {
  set a [$first getBBox]
  set b [$second getBBox]
  switch "$first_edge $second_edge" {
    "right left" {set gap [expr {[$b xMin] - [$a xMax]}]; set axis y}
    "left right" {set gap [expr {[$a xMin] - [$b xMax]}]; set axis y}
    "top bottom" {set gap [expr {[$b yMin] - [$a yMax]}]; set axis x}
    "bottom top" {set gap [expr {[$a yMin] - [$b yMax]}]; set axis x}
    default {return ""}
  }
  if {$axis eq "y"} {
    set overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  } else {
    set overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  }
  if {$gap <= 0 || $gap > [ord::microns_to_dbu $::max_facing_gap] || $overlap <= 0} {
    return ""
  }
  list $gap $axis
}

if {$design eq "cme_top"} {
  set clock_ports {}
  if {[file readable $sdc_file]} {
    set constraints [open $sdc_file]
    foreach line [split [read $constraints] "\n"] {
      if {[regexp {^create_clock\s.*\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> ports]} {
        lappend clock_ports {*}$ports
      }
    }
    close $constraints
  }

  set partner_stats {}
  set off_partner {}
  set clock_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [driving_port $net] in $clock_ports} {
      incr clock_nets
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $partitions} {
        lappend pins $iterm
      }
    }
    for {set i 0} {$i < [llength $pins]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $pins]} {incr j} {
        set first_pin [lindex $pins $i]
        set second_pin [lindex $pins $j]
        set first [$first_pin getInst]
        set second [$second_pin getInst]
        if {$first eq $second} {
          continue
        }
        if {[$first getName] > [$second getName]} {
          lassign [list $second_pin $first_pin $second $first] first_pin second_pin first second
        }
        set pair "[$first getName]-[$second getName]"
        set facing [facing_gap $first [edge_of $first $first_pin] $second [edge_of $second $second_pin]]
        if {$facing eq ""} {
          dict set off_partner $pair [$net getName] 1
          continue
        }
        set a [$first_pin getBBox]
        set b [$second_pin getBBox]
        if {[lindex $facing 1] eq "y"} {
          set offset [expr {abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax])}]
        } else {
          set offset [expr {abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax])}]
        }
        set offset [expr {[microns $offset] / 2.0}]
        set same_layer [expr {[pin_layers $first_pin] eq [pin_layers $second_pin]}]
        if {![dict exists $partner_stats $pair]} {
          dict set partner_stats $pair [list 0 0.0 0.0 "" {}]
        }
        lassign [dict get $partner_stats $pair] count total worst worst_net faults
        incr count
        set total [expr {$total + $offset}]
        if {$worst_net eq "" || $offset > $worst} {
          set worst $offset
          set worst_net [$net getName]
        }
        if {$offset > $partner_tolerance || !$same_layer} {
          lappend faults [format "%s %.3f um %s/%s" [$net getName] $offset \
            [join [pin_layers $first_pin] ,] [join [pin_layers $second_pin] ,]]
        }
        dict set partner_stats $pair [list $count $total $worst $worst_net $faults]
      }
    }
  }

  if {[llength $clock_ports] == 0} {
    result "partner pins" 0 "no clock port read from $sdc_file"
  } elseif {[dict size $partner_stats] == 0} {
    result "partner pins" 0 "no partition pins face each other across a channel"
  }
  foreach pair [lsort [dict keys $partner_stats]] {
    lassign [dict get $partner_stats $pair] count total worst worst_net faults
    result "partner pins $pair" [expr {[llength $faults] == 0}] \
      [format "%d pin pairs, offset mean %.3f um, worst %.3f um (%s), %d over %.3f um or on other layers %s" \
        $count [expr {$total / $count}] $worst $worst_net [llength $faults] $partner_tolerance [lrange $faults 0 2]]
  }
  set listing {}
  foreach pair [lsort [dict keys $off_partner]] {
    lappend listing "$pair [dict size [dict get $off_partner $pair]]"
  }
  puts "INFO partner pins: nets between partitions on edges that don't face, $clock_nets clock nets left out: [join $listing {, }]"
}

# SCAN CHAINS
# Once stitched, chain k runs from scan_in[k] to scan_out[k] through buffers alone, every scan flop
# lies on exactly one chain, the lengths differ by one at most, and the order is the one in
# chains.txt. A placed database has no chains yet.
proc next_links {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[next_links [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set first_input [[$block findBTerm "scan_in\[0\]"] getNet]
if {[llength [next_links $first_input]] > 0} {
  set listing [open [file dirname $check_db]/chains.txt]
  set listed {}
  foreach line [split [string trim [read $listing]] "\n"] {
    lassign $line chain position name
    dict lappend listed $chain $name
  }
  close $listing
  set faults {}
  set lengths {}
  set on_chains 0
  for {set chain 0} {$chain < 4} {incr chain} {
    set order {}
    set links [next_links [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[llength $links] == 1 && ![string match scan_out* [lindex $links 0]]} {
      set flop [lindex $links 0]
      lappend order [string map {\\ {}} [$flop getName]]
      set links [next_links [[$flop findITerm QN] getNet]]
    }
    if {[llength $links] != 1 || [lindex $links 0] ne "scan_out\[$chain\]"} {
      lappend faults "chain $chain ends at [lrange $links 0 1]"
    }
    if {![dict exists $listed $chain] || $order ne [dict get $listed $chain]} {
      lappend faults "chain $chain differs from chains.txt"
    }
    lappend lengths [llength $order]
    incr on_chains [llength $order]
  }
  set balanced [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
  result "scan chains" [expr {[llength $faults] == 0 && $balanced && $on_chains == $scan_flops}] \
    "lengths [join $lengths { }], $on_chains of $scan_flops scan flops on chains [lrange $faults 0 2]"
}

# ROUTING LAYERS
# The settings stop signal routing at the level's top layer, and no pin of the level lies above it.
set top_layer [dict get $top_layers $design]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
result "routing layers" [expr {$max_routing_layer eq $top_layer && [llength $high_pins] == 0}] \
  "settings route $min_routing_layer to $max_routing_layer, planned $top_layer, [llength $high_pins] signal pins above it [lrange $high_pins 0 2]"

# SUPPLY PINS
# A partition's supply pins are its M6 straps, the top's its M9 straps.
set supply_layer [dict get {cme_lane M6 cme_flow M6 cme_top M9} $design]
set supply_layers {}
foreach name {VDD VSS} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result "supply pins" [expr {$supply_layers eq $supply_layer}] "on [join $supply_layers { }], planned $supply_layer"


if {$failures > 0} {
  utl::error FLW 90 "$design: $failures floorplan checks failed on $check_db"
}
puts "$design: every floorplan check passed on $check_db"
