source flow/settings.tcl
source flow/stage.tcl
open_stage
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set db [ord::get_db]

# TREES
# clk reaches the top's registers and the five partitions, axi_clk only the register interface.
# The builder reads each partition's mean register clock insertion from its timing view and
# clocks the partition's pin that much ahead of the top's registers.
# Sign-off holds clock pins to 60 ps at the typical corner, about three quarters of the slow
# corner's slew, so the top's tree aims lower than the partitions'.
set tree_slew_goal 70
set_max_transition -clock_path $tree_slew_goal [all_clocks]

# PARTITION CLOCK PINS OFF THE TREE
# With the partitions' views timed on their wires (lane insertion 329 ps), the builder balanced
# them against the registers with 32 delay buffers and clocked the top's registers at 907 ps and
# the lanes' pins 156 to 680 ps apart. So the tree is built for the top's registers alone, and
# each partition's pin gets a branch of its own from the clock root afterwards.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend partition_pins $pin
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# CLOCK PORT BUFFERS
# Each clock enters through a strong buffer beside its pin, so that the wire to the root of its
# tree is not driven by the weak cell that the SDC puts outside. The builder skips a net that
# already has a buffer, so these come after it.
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_of {iterm} {
  get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc iterm_location {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set port_buffers [dict create]
foreach clock {clk axi_clk} {
  set port [$block findBTerm $clock]
  set buffer [insert_buffer -buffer_cell $clock_root_buffer -net [[$port getNet] getName] \
    -location [pin_centre $port] -buffer_name ${clock}_port_buffer -net_name ${clock}_root]
  dict set port_buffers $clock [$block findInst [get_name $buffer]]
}

# PARTITION BRANCHES
# Each partition's pin hangs on the clock root through buffers along a straight line from the
# port buffer, one every branch_step, and a strong buffer beside the pin. The delays below then
# match its registers to the top's.
set branch_step 100.0
set branch_buffer BUFx12_ASAP7_75t_L
set clock_root [[[dict get $port_buffers clk] findITerm Y] getNet]
set register_loads {}
foreach iterm [$clock_root getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend register_loads [pin_of $iterm]
  }
}
lassign [iterm_location [[dict get $port_buffers clk] findITerm Y]] root_x root_y
foreach pin $partition_pins {
  set name [[$pin getInst] getName]
  lassign [iterm_location $pin] pin_x pin_y
  set length [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]
  set stages [expr {max(1, int(ceil($length / $branch_step)))}]
  set net $clock_root
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set x [expr {$root_x + ($pin_x - $root_x) * $fraction}]
    set y [expr {$root_y + ($pin_y - $root_y) * $fraction}]
    set buffer [odb::dbInst_create $block [$db findMaster $branch_buffer] ${name}_clock_branch_$stage]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_clock_branch_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $pin connect $net
  puts [format "BRANCH %s: %.0f um from the clock root in %d buffers" $name $length $stages]
}
global_connect

# CLOCK DRIVERS
# Drivers of clock nets with a pin over the slew goal go up one size a round, within their kind
# and flavour.
proc next_size {master_name} {
  global clock_buffer_sizes clock_gate_sizes
  if {![regexp {^([A-Z]+x[0-9a-z]+)(_ASAP7_75t_.*)$} $master_name -> cell flavour]} {
    return ""
  }
  foreach sizes [list $clock_buffer_sizes $clock_gate_sizes] {
    set index [lsearch -exact $sizes $cell]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      return [lindex $sizes [expr {$index + 1}]]$flavour
    }
  }
  return ""
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
for {set round 0} {$round < 4} {incr round} {
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max])}]
      }
    }
    if {$driver eq "" || $worst <= $tree_slew_goal} {
      continue
    }
    set larger [next_size [[$driver getMaster] getName]]
    if {$larger ne ""} {
      $driver swapMaster [$db findMaster $larger]
      incr resized
    }
  }
  puts "CLOCK DRIVERS round $round: $resized resized"
  if {$resized == 0} {
    break
  }
  estimate_parasitics -placement
}

# ARRIVALS
# Mean arrival at each clock's own registers, and at the registers inside each partition, its
# pin's arrival plus the insertion that its timing view gives.
proc clock_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}
proc register_pins {clock} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set clock_pin [$inst findITerm CLK]
      if {[clock_port [$clock_pin getNet]] eq $clock} {
        lappend pins [pin_of $clock_pin]
      }
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}
# The mean over the partition's registers, which its view states in its comment attribute; the
# view's clock-tree-path arc is not that mean and left the lanes' registers 41 to 51 ps early.
proc partition_insertion {master} {
  global timing_corner
  set view [open [partition_view_dir $master]/${master}_$timing_corner.lib]
  set text [read $view]
  close $view
  if {![regexp {comment\s+: "register clock insertion mean ([0-9.]+) ps over [0-9]+ registers";} $text -> insertion]} {
    utl::error FLW 70 "no mean register clock insertion in the $master view"
  }
  return $insertion
}
set core_pins [register_pins clk]
set axi_pins [register_pins axi_clk]
proc report_arrivals {label} {
  global block core_pins axi_pins
  set core_mean [mean_arrival $core_pins]
  puts [format "ARRIVAL %s: clk %.1f ps at %d registers, axi_clk %.1f ps at %d registers" $label \
    $core_mean [llength $core_pins] [mean_arrival $axi_pins] [llength $axi_pins]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set arrival [get_property $pin arrival_max_rise]
    set insertion [partition_insertion [$master getName]]
    puts [format "ARRIVAL %s: %s pin %.1f ps, insertion %.1f ps, registers %.1f ps (%+.1f ps from the top's)" \
      $label [$inst getName] $arrival $insertion [expr {$arrival + $insertion}] \
      [expr {$arrival + $insertion - $core_mean}]]
  }
}
report_arrivals "after the tree"

# REGISTER TREE DELAY
# Where the latest partition's registers are clocked after the top's, the top's register
# tree gets buffers at its root, one at a time, until none is over by half a buffer. Partitions
# still early are then delayed below.
set balance_tolerance 12       ;# half a clock buffer at the slow corner, in ps
proc latest_partition {} {
  global block
  set latest -1e9
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set latest [expr {max($latest, [get_property [get_pins [$inst getName]/clk] arrival_max_rise] +
        [partition_insertion [$master getName]])}]
    }
  }
  return $latest
}
set delay_buffers 0
while {[latest_partition] > [mean_arrival $core_pins] + $balance_tolerance && $delay_buffers < 16} {
  set buffer [insert_buffer -buffer_cell [lindex $clock_buffers 1] -load_pins $register_loads \
    -location [list $root_x $root_y] \
    -buffer_name register_clock_delay_$delay_buffers -net_name register_clock_delay_$delay_buffers]
  set register_loads [get_pins [get_name $buffer]/A]
  incr delay_buffers
  estimate_parasitics -placement
}
puts "REGISTER CLOCK DELAY: $delay_buffers buffers"

# PARTITION CLOCK DELAY
# The builder clocks every partition's pin alike and balances them against the largest insertion
# among them, so a partition with a shorter tree of its own has its registers clocked early.
# Buffers go in ahead of its clock pin, one at a time, until its registers are within half a
# buffer of the top's.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set insertion [partition_insertion [$master getName]]
  set delay_buffers 0
  while {[get_property [get_pins $name/clk] arrival_max_rise] + $insertion <
      [mean_arrival $core_pins] - $balance_tolerance && $delay_buffers < 10} {
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins $name/clk] \
      -location [iterm_location [$inst findITerm clk]] \
      -buffer_name ${name}_clock_delay_$delay_buffers -net_name ${name}_clock_delay_$delay_buffers
    incr delay_buffers
    estimate_parasitics -placement
  }
  puts "PARTITION CLOCK DELAY $name: $delay_buffers buffers"
}

# AXI_CLK DELAY
# axi_clk must reach its registers when clk reaches the top's, since the two clocks share a
# generator and paths between them are timed as synchronous. Its tree is far smaller, so buffers
# go in at its root, one at a time, until it is within half a buffer of clk.
set axi_root [[[dict get $port_buffers axi_clk] findITerm Y] getNet]
set port_location [pin_centre [$block findBTerm axi_clk]]
set delay_buffers 0
while {[mean_arrival $axi_pins] < [mean_arrival $core_pins] - $balance_tolerance && $delay_buffers < 40} {
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [$axi_root getName] -location $port_location \
    -buffer_name axi_clk_delay_$delay_buffers -net_name axi_clk_delay_net_$delay_buffers
  incr delay_buffers
  estimate_parasitics -placement
}
puts "AXI_CLK DELAY: $delay_buffers buffers"

# LEGALIZE THE TREE
detailed_placement
check_placement

# PORT BUDGETS AFTER THE TREE
# The SDC is read again, so that the port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_arrivals "legalized"

report_clock_tree
report_stage
save_stage
