source flow/settings.tcl
source flow/stage.tcl
open_stage
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# SRAM CLOCKS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# flops, which costs hold buffers on every read data bit. Each SRAM is clocked instead by a cell
# of its own beside its clock pin, its clock gate where it has one, else a new clock buffer.
# That cell is left off the tree while it is built, and then takes the place of a leaf buffer.
set sram_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set driver ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    set cell $driver
    $cell swapMaster [[ord::get_db] findMaster $sram_clock_gate]
    set input [$cell findITerm CLK]
  } else {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] \
      "[$inst getName]_clock_buffer"]
    set sram_net [odb::dbNet_create $block "[$inst getName]_clock"]
    $sram_net setSigType CLOCK
    set input [$cell findITerm A]
    $input connect [$pin getNet]
    $pin disconnect
    $pin connect $sram_net
    [$cell findITerm Y] connect $sram_net
  }
  $cell setLocation $pin_x $pin_y
  $cell setPlacementStatus PLACED
  lappend sram_cells $input [$input getNet]
  $input disconnect
}

# WORD GATES
# The class map gates each of its 32 words alone, and its flops are interleaved bit by bit, so
# the placer put the 32 gates side by side, and the builder put the roots of their 32 subtrees
# beside them. Their wires overflowed global routing there tenfold. Each gate moves first to one
# of its own flops, the n-th of its block's gates by height, so that the subtrees start apart.
# A word's flops also lie on both sides of the S1 and S2 pair: the first routed lane took one
# word's subtree round the pair (482 ps of clock slew, hold -113 ps at FF). So a gate is cloned
# for each gap between macro columns that holds some of its flops, each clone on the same test
# enable and clock, and no subtree crosses a macro. The loader's gates reach across a macro
# column in the same way and are cloned alike.
# A shared enable then crossed the pair to two or three gates (660 ps at the routed ENA pins),
# so each gate of a cloned group takes its enable from a buffer of its own beside it.
set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_spans [list [$box xMin] [$box xMax]]
  }
}
proc macro_gap {x} {
  set gap 0
  foreach span $::macro_spans {
    if {[lindex $span 1] <= $x} {
      incr gap
    }
  }
  return $gap
}
set word_gates {}
foreach pattern $word_gate_patterns {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend word_gates [list $pattern [$inst getName]]
    }
  }
}
set gate_groups {}
set enable_gates {}
set gate_counts [dict create]
set clones 0
foreach entry [lsort -dictionary -index 1 $word_gates] {
  lassign $entry pattern name
  set gate [$block findInst $name]
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      dict lappend groups [macro_gap [lindex [[$iterm getInst] getLocation] 0]] $iterm
    }
  }
  # The gate keeps its largest group; each other group gets a clone.
  set order [lsort -integer -decreasing -index 1 [lmap {gap sinks} $groups {list $gap [llength $sinks]}]]
  lappend gate_groups $pattern $gate [dict get $groups [lindex $order 0 0]]
  dict incr gate_counts $pattern
  if {[llength $order] > 1} {
    lappend enable_gates $gate
  }
  foreach group [lrange $order 1 end] {
    set gap [lindex $group 0]
    set clone [odb::dbInst_create $block [$gate getMaster] ${name}_gap$gap]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block ${name}_gap${gap}_clk]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm [dict get $groups $gap] {
      $iterm disconnect
      $iterm connect $clone_net
    }
    lappend gate_groups $pattern $clone [dict get $groups $gap]
    lappend enable_gates $clone
    dict incr gate_counts $pattern
    incr clones
  }
}
set gate_indices [dict create]
foreach {pattern gate sinks} $gate_groups {
  set places [lsort -integer -index 1 [lmap iterm $sinks {[$iterm getInst] getLocation}]]
  set gate_index [expr {[dict exists $gate_indices $pattern] ? [dict get $gate_indices $pattern] : 0}]
  set pick [expr {int([llength $places] * ($gate_index + 0.5) / [dict get $gate_counts $pattern])}]
  $gate setLocation {*}[lindex $places $pick]
  $gate setPlacementStatus PLACED
  dict set gate_indices $pattern [expr {$gate_index + 1}]
}

# ENABLE BUFFERS
foreach gate $enable_gates {
  set enable [$gate findITerm ENA]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $enable_buffer] "[$gate getName]_enable"]
  set local_net [odb::dbNet_create $block "[$gate getName]_enable"]
  [$buffer findITerm A] connect [$enable getNet]
  $enable disconnect
  $enable connect $local_net
  [$buffer findITerm Y] connect $local_net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
}
if {$clones > 0} {
  global_connect
}
if {[llength $word_gates] > 0} {
  detailed_placement
}
puts "WORD GATES: [llength $word_gates] spread, $clones clones beyond a macro,\
  [llength $enable_gates] enable buffers"

# TREE
# The tree is built with the slow corner alone, since with two corners loaded the builder finds
# no layout for its dummy loads (CTS-0118). The leaf slew goal binds the tree builder and the
# clock net repair after it.
set_max_transition -clock_path $clock_slew_goal [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# Nets that a clock net reaches through clock buffers, and that drive a register or gate.
proc tree_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[tree_leaves $output]
      }
    } else {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
  return $leaves
}

# SRAM CLOCK CELLS ON THE TREE
# Each cell takes the input of the leaf buffer nearest to it, so the SRAM is clocked about when
# the flops are.
foreach {input net} $sram_cells {
  set cell [$input getInst]
  lassign [$cell getLocation] cell_x cell_y
  set nearest ""
  set best_distance -1
  foreach leaf [tree_leaves $net] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set nearest [$iterm getInst]
          set best_distance $distance
        }
      }
    }
  }
  set parent $net
  if {$nearest ne "" && [regexp {^(BUF|INV|CKINV)} [[$nearest getMaster] getName]]} {
    set parent [[$nearest findITerm A] getNet]
  }
  $input connect $parent
  puts [format "SRAM CLOCK %s on %s, beside leaf %s" [$cell getName] [$parent getName] \
    [expr {$nearest eq "" ? "none" : [$nearest getName]}]]
}

# CLOCK PORT BUFFER
# The clock enters through a strong buffer beside its pin, so that the wire to the root of the
# tree is not driven by the weak cell that the SDC puts outside. The tree builder skips a net
# that has a buffer already, so this one comes after it.
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
insert_buffer -buffer_cell $clock_root_buffer -net clk -location [pin_centre [$block findBTerm clk]] \
  -buffer_name clock_port_buffer -net_name clock_root

# CLOCK DRIVERS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
resize_clock_drivers

# LEGALIZE THE TREE
detailed_placement
check_placement

# PORT BUDGETS AFTER THE TREE
# The SDC is read again, so that the port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK ARRIVAL
# A leaf buffer's input still leaves an SRAM late where its cell is slower than a leaf buffer or
# its wire is long. Its cell moves up the tree a level at a time, each about one buffer earlier,
# until the SRAM is clocked no later than half a level after the registers' mean.
proc midway_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
set target [mean_clock_arrival clk]
foreach {input net} $sram_cells {
  set cell [$input getInst]
  set sram_pin ""
  foreach iterm [[[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]] getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $sram_master]} {
      set sram_pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/clk"]
    }
  }
  while {[midway_arrival $sram_pin] > $target + $sram_clock_tolerance} {
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set parent [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $parent
    estimate_parasitics -placement
  }
  puts [format "SRAM CLOCK %s on %s, arrival %.1f ps against the registers' %.1f ps" [$cell getName] \
    [[$input getNet] getName] [midway_arrival $sram_pin] $target]
}

report_clock_tree
report_stage
save_stage
