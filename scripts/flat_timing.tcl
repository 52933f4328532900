set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set work_dir [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "build/checks/flat_timing"}]
set modes {func shift}
set corners {SS FF}
set partitions {u_lane0 cme_lane u_lane1 cme_lane u_lane2 cme_lane u_lane3 cme_lane u_flow cme_flow}
set check_name [expr {[info exists ::env(FLAT_STEPPING)] && $::env(FLAT_STEPPING) ne "" ? "flat-timing-$::env(FLAT_STEPPING)" : "flat-timing"}]
file mkdir $work_dir

# SESSIONS
# Each mode and corner is timed in a session of its own, so that no corner's clock latency leaks
# into another. The sessions run side by side, and each prints one RESULT line and leaves its exit
# code beside its log.
if {![info exists ::env(FLAT_MODE)]} {
  # Whatever stops the sessions or the summary fails the check.
  if {[catch {
    set sessions {}
    foreach mode $modes {
      foreach corner $corners {
        set log $work_dir/$mode.$corner.log
        file delete $log $log.rc
        exec env FLAT_MODE=$mode FLAT_CORNER=$corner sh -c "sta -no_init -exit [info script] >$log 2>&1; echo \$? >$log.rc" &
        lappend sessions $mode $corner $log
      }
    }
    set deadline [expr {[clock seconds] + 3 * 3600}]
    foreach {mode corner log} $sessions {
      while {(![file exists $log.rc] || [file size $log.rc] == 0) && [clock seconds] < $deadline} {
        after 2000
      }
    }

    set problems {}
    set results {}
    set boundary_skew {}
    set mean_arrival {}
    foreach {mode corner log} $sessions {
      if {![file exists $log.rc]} {
        lappend problems "$mode $corner: the session ran past three hours, see $log"
        continue
      }
      set stream [open $log.rc]
      if {[string trim [read $stream]] ne "0"} {
        lappend problems "$mode $corner: the session failed, see $log"
      }
      close $stream
      set stream [open $log]
      set text [read $stream]
      close $stream
      foreach line [regexp -all -inline -line {^(?:PATH|ERROR|Error).*$} $text] {
        puts "  $line"
      }
      if {![regexp -line {^RESULT (\S+) (\S+) (\S+) (\S+) (\S+) (\d+)$} $text -> - - setup total hold unannotated]} {
        lappend problems "$mode $corner: no result, see $log"
        continue
      }
      dict set results "$mode $corner" [list $setup $total $hold $unannotated]
      if {$mode eq "func"} {
        if {![regexp -line {^SKEW_LIMIT (\S+)$} $text -> skew_limit]} {
          lappend problems "$mode $corner: no boundary skew, see $log"
        }
        foreach {- level arrival} [regexp -all -inline -line {^ARRIVAL (\S+) (\S+) \d+$} $text] {
          dict set mean_arrival $level $corner $arrival
        }
        foreach {- launch capture count low high} [regexp -all -inline -line \
            {^SKEW (\S+) (\S+) (\d+) (-?[0-9.]+) (-?[0-9.]+)$} $text] {
          dict set boundary_skew "$launch $capture" $corner [list $count $low $high]
        }
      }
    }

    # The top's own figures leave out the paths inside the partitions, so flat timing may be worse.
    set stepping_suffix [expr {[info exists ::env(FLAT_STEPPING)] && $::env(FLAT_STEPPING) ne "" ? "_$::env(FLAT_STEPPING)" : ""}]
    set report_file $signoff_dir/cme_top$stepping_suffix/report.json
    if {[file exists $report_file]} {
      set stream [open $report_file]
      set report [read $stream]
      close $stream
    }
    puts [format "  %-6s %-6s %10s %10s %10s %14s %14s" mode corner setup_ns tns_ns hold_ns top_setup_ns top_hold_ns]
    dict for {key values} $results {
      lassign $key mode corner
      lassign $values setup total hold unannotated
      set alone {}
      foreach side {setup hold} {
        set pattern "\"${side}_slack_${mode}_${corner}_ns\":\[^0-9-\]*(-?\[0-9.eE+-\]+)"
        if {[info exists report] && [regexp $pattern $report -> value]} {
          lappend alone [format %.4f $value]
        } else {
          lappend alone -
        }
      }
      puts [format "  %-6s %-6s %10.4f %10.4f %10.4f %14s %14s" $mode $corner $setup $total $hold {*}$alone]
      if {$setup < 0 || $hold < 0} {
        lappend problems "$mode $corner: setup $setup ns, hold $hold ns"
      }
      if {$unannotated > 0} {
        lappend problems "$mode $corner: $unannotated drivers have no parasitics"
      }
    }
    if {[dict size $results] != [llength $modes] * [llength $corners] && [llength $problems] == 0} {
      lappend problems "some sessions gave no result"
    }

    # Both levels count their port budgets from the registers' mean clock arrival, and sign-off
    # keeps each level's port registers within 5% of the period of that mean. The top's tree is
    # to bring every partition's mean to the top's, so the two ends of a path across a boundary
    # are held to 5% of the period of each other, at each corner.
    set expected {}
    foreach {instance level} $partitions {
      lappend expected [list top $instance] [list $instance top]
      if {$level eq "cme_lane"} {
        lappend expected [list $instance u_flow] [list u_flow $instance]
      }
    }
    if {[info exists skew_limit]} {
      puts "  mean clk arrival at each level's registers (ps):"
      puts [format "  %-8s %8s %8s" level SS FF]
      dict for {level values} $mean_arrival {
        set row {}
        foreach corner $corners {
          lappend row [expr {[dict exists $values $corner] ? [dict get $values $corner] : "-"}]
        }
        puts [format "  %-8s %8s %8s" $level {*}$row]
      }
      puts [format "  boundary skew, launch less capture clock arrival (ps), limit %.1f:" $skew_limit]
      puts [format "  %-8s %-8s %8s %8s %8s %8s %8s %8s" launch capture paths_SS low_SS high_SS paths_FF low_FF high_FF]
      foreach boundary $expected {
        set cells {}
        foreach corner $corners {
          if {![dict exists $boundary_skew $boundary $corner]} {
            lappend cells - - -
            lappend problems "boundary [join $boundary { -> }] at $corner: no timed path found"
            continue
          }
          lassign [dict get $boundary_skew $boundary $corner] count low high
          lappend cells $count $low $high
          set worst [expr {abs($low) > abs($high) ? $low : $high}]
          if {abs($worst) > $skew_limit} {
            lappend problems "boundary [join $boundary { -> }] at $corner: skew $worst ps, over the $skew_limit ps limit"
          }
        }
        puts [format "  %-8s %-8s %8s %8s %8s %8s %8s %8s" {*}$boundary {*}$cells]
      }
    }
    foreach problem $problems {
      puts "  $problem"
    }
    if {[llength $problems] > 0} {
      set more [expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]
      puts "FAIL $check_name: [lindex $problems 0]$more"
      exit 1
    }
  } message]} {
    puts "FAIL $check_name: $message"
    exit 1
  }
  puts "PASS $check_name: setup and hold met in [join $modes {, }] at [join $corners {, }], boundary skew within limit"
  exit 0
}

# ONE SESSION
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date.lib.gz
  }
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $lib_dir/fakeram_256x128.lib
# A later stepping (FLAT_STEPPING=b) reads every level's sign-off run of that stepping (NAME_b)
# and the top's constraints with that stepping's margins.
set suffix [expr {[info exists ::env(FLAT_STEPPING)] && $::env(FLAT_STEPPING) ne "" ? "_$::env(FLAT_STEPPING)" : ""}]
set constraints [expr {$suffix eq "" ? "constraints/cme_top/$mode.sdc" : "eco/constraints/cme_top/$mode.sdc"}]
set netlists {}
foreach level {cme_lane cme_flow cme_top} {
  lappend netlists $signoff_dir/$level$suffix/layout/final.v
}
set parasitics [list {} $signoff_dir/cme_top$suffix/parasitics/$corner.spef]
foreach {instance level} $partitions {
  lappend parasitics $instance $signoff_dir/$level$suffix/parasitics/$corner.spef
}
foreach path [concat $libraries $netlists [dict values $parasitics] $constraints] {
  if {![file exists $path]} {
    puts "ERROR $path is missing"
    exit 1
  }
}

# DESIGN
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design cme_top
foreach {instance spef} $parasitics {
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# CONSTRAINTS
# The top's SDC measures port budgets from the propagated tree.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# The partitions' SRAMs are timed here, and their Liberty is typical only, so they take the 10%
# derate that the partitions' own constraints give them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# REPORTS
# A driver that no SPEF annotates fails the check, since its net would be timed without wires.
# A driver whose pin has no net (the tree builder's dummy loads) has no wire to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  puts "ERROR report_parasitic_annotation gave no count"
  exit 1
}
set unannotated 0
set unannotated_by_owner {}
set floating 0
set unloaded 0
set in_list 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set in_list 1
    continue
  }
  if {$in_list && [regexp {^\s+(\S+)$} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    # The timer gives NULL for the net of a pin that has none. A net with no load but its
    # driver (the unused read bits of the flow partition's SRAMs) has no wire to time either.
    set nets [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    set loads 0
    if {$pin ne "" && [llength $nets] > 0 && $nets ne "NULL"} {
      set loads [llength [get_pins -quiet -of_objects $nets -filter "direction != output"]]
      incr loads [llength [get_ports -quiet -of_objects $nets]]
    }
    if {$pin ne "" && ([llength $nets] == 0 || $nets eq "NULL")} {
      incr floating
    } elseif {$pin ne "" && $loads == 0} {
      incr unloaded
    } else {
      incr unannotated
      if {$unannotated <= 10} {
        puts "UNANNOTATED $pin_name"
      }
      set owner [regsub {/[^/]+$} $pin_name {}]
      dict incr unannotated_by_owner $owner
    }
  } elseif {$in_list} {
    set in_list 0
  }
}
if {$unannotated + $floating + $unloaded != $listed} {
  puts "ERROR report_parasitic_annotation listed $listed drivers and $unannotated + $floating + $unloaded were read"
  exit 1
}
puts "ANNOTATION $listed unannotated drivers listed, $floating of them drive no net, $unloaded a net with no load"
foreach {owner count} $unannotated_by_owner {
  puts "UNANNOTATED_OWNER $owner $count"
}
foreach side {max min} name {setup hold} {
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} -digits 4 \
    > $work_dir/$mode.$corner.$name.rpt
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    lappend worst [list [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  foreach path [lrange [lsort -real -index 0 $worst] 0 4] {
    lassign $path slack from to
    puts [format "PATH %s %s %s %.4f ns %s -> %s" $name $mode $corner [expr {$slack / 1000.0}] $from $to]
  }
}
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set total [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]

# BOUNDARY SKEW
# For the paths that cross a partition's pins, the launching register's clock arrival less the
# capturing one's, each the mean of its early and late arrival as in the port budgets. The paths
# are collected by name first, because reading a pin's arrival starts a new search, which frees
# the path ends that find_timing_paths returned.
if {$mode eq "func"} {
  proc owner {name} {
    foreach {instance level} $::partitions {
      if {[string match $instance/* $name]} {
        return $instance
      }
    }
    return top
  }
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [regsub {/[^/]+$} [get_full_name $pin] {}] $pin
  }
  set crossing {}
  foreach {instance level} $partitions {
    foreach direction {input output} {
      set pins [get_pins $instance/* -filter "direction == $direction"]
      foreach side {max min} {
        foreach path_end [find_timing_paths -path_delay $side -through $pins -group_path_count 500 \
            -endpoint_path_count 1] {
          lappend crossing [list [regsub {/[^/]+$} [get_full_name [get_property $path_end startpoint]] {}] \
            [regsub {/[^/]+$} [get_full_name [get_property $path_end endpoint]] {}]]
        }
      }
    }
  }
  set skew {}
  foreach pair [lsort -unique $crossing] {
    lassign $pair from to
    if {![dict exists $clock_pins $from] || ![dict exists $clock_pins $to]} {
      continue
    }
    set boundary [list [owner $from] [owner $to]]
    if {[lindex $boundary 0] eq [lindex $boundary 1]} {
      continue
    }
    set launch [dict get $clock_pins $from]
    set capture [dict get $clock_pins $to]
    set difference [expr {([get_property $launch arrival_max_rise] + [get_property $launch arrival_min_rise] -
      [get_property $capture arrival_max_rise] - [get_property $capture arrival_min_rise]) / 2.0}]
    dict lappend skew $boundary [list $difference $from $to]
  }
  set arrivals {}
  dict for {name pin} $clock_pins {
    if {"clk" in [lmap clock [get_property $pin clocks] {get_property $clock name}]} {
      dict lappend arrivals [owner $name] \
        [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
  }
  dict for {level values} $arrivals {
    puts [format "ARRIVAL %s %.1f %d" $level [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
  }
  puts [format "SKEW_LIMIT %.1f" [expr {0.05 * [get_property [get_clocks clk] period]}]]
  dict for {boundary rows} $skew {
    set rows [lsort -real -index 0 $rows]
    lassign [lindex $rows 0] low low_from low_to
    lassign [lindex $rows end] high high_from high_to
    puts [format "SKEW %s %s %d %.1f %.1f" {*}$boundary [llength $rows] $low $high]
    puts "SKEW_PAIR $boundary [format %.1f $low] $low_from -> $low_to"
    puts "SKEW_PAIR $boundary [format %.1f $high] $high_from -> $high_to"
  }
}

puts [format "RESULT %s %s %.4f %.4f %.4f %d" $mode $corner $setup $total $hold $unannotated]
