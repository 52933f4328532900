# OPEN AND SAVE A STAGE

proc open_stage {{constraints ""} {corners ""}} {
  global build_dir platform_dir liberty_files lef_files dont_use_cells sdc_file

  # A hand-off names its database, since a later stepping's is not a stage of this build.
  if {[info exists ::env(INPUT_DATABASE)]} {
    read_db $::env(INPUT_DATABASE)
  } else {
    read_db $build_dir/$::env(INPUT_STAGE).odb
  }

  # Synthesis maps without SLVT, so its cell views join the database at the first stage.
  foreach lef $lef_files {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
      read_lef -library $lef
    }
  }

  # Repair stages time the slow and fast corners together. There is no generated clock in a
  # partition, so no latency mixes the two.
  source $platform_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [corner_liberty_files $corner] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib $liberty_files {
      read_liberty $lib
    }
  }
  set_dont_use $dont_use_cells

  # Port budgets count from the registers' mean clock arrival once the tree is built.
  set ::clock_tree_built [expr {$::env(INPUT_STAGE) in $::tree_stages}]
  read_constraints [expr {$constraints eq "" ? $sdc_file : $constraints}]
  source $platform_dir/setRC.tcl
  if {$::clock_tree_built} {
    set_wire_rc -clock -layer $::clock_wire_layer
    set_propagated_clock [all_clocks]
  }
  if {[ord::db_has_core_rows]} {
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer
  }
}

proc save_stage {} {
  global build_dir
  write_db $build_dir/$::env(OUTPUT_STAGE).odb
}

# CONSTRAINT CHECKS
# A constraint that matches nothing is only a warning in the timer, so every warning while the SDC
# is read stops the stage.
proc read_constraints {sdc_file} {
  tee -variable sdc_log [list read_sdc $sdc_file]
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log]
  if {[llength $warnings] > 0} {
    utl::error FLW 1 "$sdc_file: [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
  }
}

# Every problem that check_setup lists stops the stage, with two exceptions that have no path
# to them by design: the scan input of a flop whose chain is not stitched yet, which is open,
# and a load of a partition output that the partition ties, which its timing view gives no arc.
proc check_constraints {} {
  tee -quiet -variable setup_log {check_setup -verbose}
  set sections [dict create]
  set heading ""
  foreach line [split $setup_log "\n"] {
    if {[regexp {^\s*$} $line]} {
      continue
    }
    if {[regexp {^\s+(\S+)$} $line -> item]} {
      dict lappend sections $heading $item
    } else {
      set heading $line
      dict set sections $heading {}
    }
  }
  set open_scan_inputs [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
      dict set open_scan_inputs "[string map {\\ {}} [$inst getName]]/SI" 1
    }
  }
  set tied_loads [tied_partition_loads]
  set problems {}
  dict for {heading items} $sections {
    set remaining {}
    foreach item $items {
      set excused [expr {[string match "*unconstrained endpoints*" $heading] &&
        ([dict exists $open_scan_inputs $item] || [dict exists $tied_loads $item])}]
      if {!$excused} {
        lappend remaining $item
      }
    }
    if {[llength $items] == 0 || [llength $remaining] > 0} {
      lappend problems "$heading [lrange $remaining 0 4]"
    }
  }
  if {[llength $problems] > 0} {
    utl::error FLW 2 "check_setup: [join $problems {; }]"
  }
}

# Loads of partition outputs without timing arcs, followed through buffers, by the names that
# check_setup prints.
proc tied_partition_loads {} {
  set loads [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      if {[llength [get_timing_edges -to [get_pins $pin_name]]] > 0} {
        continue
      }
      set nets [list [$iterm getNet]]
      while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
          dict set loads [$bterm getName] 1
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          if {[string match BUF* [[$load_inst getMaster] getName]]} {
            lappend nets [[$load_inst findITerm Y] getNet]
          } else {
            dict set loads "[string map {\\ {}} [$load_inst getName]]/[[$load getMTerm] getName]" 1
          }
        }
      }
    }
  }
  return $loads
}

# SCAN TWINS
# SDFH keeps DFFHQN's inverted output in function mode, so the swap needs no other change.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Area of the standard cells once every flop is a scan flop and every port has its buffer.
proc placed_netlist_area {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [master_area $master]}]
  }
  set port_buffer [master_area [$db findMaster BUFx2_ASAP7_75t_L]]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      set area [expr {$area + $port_buffer}]
    }
  }
  return $area
}

# STAGE SUMMARY
# Appends one line for the run table: setup and hold (ideal clocks, slow corner), cells, area
# and the SLVT share.
proc report_stage {} {
  global build_dir
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      incr cells
      set area [expr {$area + [master_area $master]}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
  set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  set line [format "%s wns_ps=%.1f tns_ps=%.1f hold_ps=%.1f cells=%d cell_area_um2=%.1f slvt_pct=%.1f" \
    $::env(OUTPUT_STAGE) $wns $tns $hold $cells $area [expr {100.0 * $slvt / $cells}]]
  puts "STAGE $line"
  set metrics [open $build_dir/metrics.txt a]
  puts $metrics $line
  close $metrics
}

# CLOCK DRIVERS
# The tree builder leaves some leaves, and the SRAMs' clock gates, over the slew goal. Their
# drivers go up one size a round, within their own kind and flavour, until every clock pin meets
# it. The caller sets parasitics first and legalizes after, and gives the command that sets them
# again after each round.
proc next_clock_size {master_name} {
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

proc resize_clock_drivers {{update {estimate_parasitics -placement}}} {
  for {set round 0} {$round < 4} {incr round} {
    set resized 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
      if {$driver eq "" || $worst <= $::clock_slew_goal} {
        continue
      }
      set larger [next_clock_size [[$driver getMaster] getName]]
      if {$larger ne ""} {
        replace_cell [get_cells [string map {\\ {}} [$driver getName]]] [lindex [get_lib_cells */$larger] 0]
        incr resized
      }
    }
    puts "CLOCK DRIVERS round $round: $resized resized"
    if {$resized == 0} {
      break
    }
    uplevel #0 $update
  }
}

# CLOCK TREE SUMMARY
# Skew and insertion delay at the registers, each SRAM's arrival, and the slowest transition on
# a clock net, at each corner of the session.
proc report_clock_tree {} {
  report_clock_skew -setup
  report_clock_skew -hold
  report_clock_latency
  set clock_pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach iterm [$net getITerms] {
        lappend clock_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set worst 0.0
  foreach pin [get_pins $clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [get_pins "[string map {\\ {}} [$inst getName]]/clk"]
      puts [format "SRAM CLOCK ARRIVAL %s %.1f ps" [$inst getName] [get_property $pin arrival_max_rise]]
    }
  }
  puts [format "CLOCK SLEW worst %.1f ps on %d clock pins, goal %.1f ps" $worst [llength $clock_pins] $::clock_slew_goal]
}

# MACRO LEGALITY
# Every macro is placed inside the core, on the site and row grid, in an orientation that its
# master allows, and overlaps no other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set site_height [$site getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set errors {}
  foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $site_height != 0} {
      lappend errors "$name is off the site grid"
    }
    set allowed {R0}
    if {[$master getSymmetryX]} {
      lappend allowed MX
    }
    if {[$master getSymmetryY]} {
      lappend allowed MY
    }
    if {[$master getSymmetryX] && [$master getSymmetryY]} {
      lappend allowed R180
    }
    if {[$master getSymmetryR90]} {
      lappend allowed R90 R270 MXR90 MYR90
    }
    if {[$inst getOrient] ni $allowed} {
      lappend errors "$name has orientation [$inst getOrient], its master allows $allowed"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend errors "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $errors] > 0} {
    utl::error FLW 4 "[llength $errors] illegal macros: [join $errors {; }]"
  }
  puts "MACROS [llength $macros] legal"
}

# SUPPLY CONNECTIONS
# Every supply pin of every instance is on its net, and each net passes the grid check, which
# looks at fixed cells alone until the cells are placed.
proc check_supplies {args} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 5 "[llength $open] unconnected supply pins, first: [lindex $open 0]"
  }
  check_power_grid -net VDD {*}$args
  check_power_grid -net VSS {*}$args
}

# DETAILED ROUTE AND ANTENNAS
# Each antenna repair reroutes the nets that it touched. The router's violations are counted
# from its report for the run table.
proc route_details {args} {
  global build_dir design route_end_iteration
  set drc_report $build_dir/$::env(OUTPUT_STAGE)_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 \
    -droute_end_iter $route_end_iteration {*}$args
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_end_iteration {*}$args
  }
  check_antennas -report_file $build_dir/$::env(OUTPUT_STAGE)_antennas.rpt

  set violations 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
  }
  set metrics [open $build_dir/metrics.txt a]
  puts $metrics "$::env(OUTPUT_STAGE) drc=$violations"
  close $metrics
  puts "ROUTE $design: $violations router violations"
}

# NAME CLASHES
# The lane's tree named each clock gate's enable buffer after its output net, and the top's tree
# its clock branch buffers; a netlist can't hold a cell and a wire of one name (sign-off's gate
# simulation stopped on it), and a SPEF of such a database names pins that the timer can't find
# (STA-1652 on the top's clock branches in its first ECO). Such a cell takes a suffix.
proc rename_name_clashes {label} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
      $inst rename ${name}_cell
      puts "$label: cell $name renamed ${name}_cell"
      incr renamed
    }
  }
  puts "$label: $renamed cells renamed"
}
