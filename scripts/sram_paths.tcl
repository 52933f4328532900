source flow/settings.tcl
set corner $::env(SRAM_CORNER)
set database $::env(SRAM_DB)
set spef $::env(SRAM_SPEF)
set sdc_files $::env(SRAM_SDC)
set report_file $::env(SRAM_REPORT)
foreach path [concat [list $database $spef] $sdc_files] {
  if {![file exists $path]} {
    puts "ERROR $path is missing"
    exit 1
  }
}

# DESIGN
read_db $database
foreach lib [corner_liberty_files [dict get {SS slow FF fast} $corner]] {
  read_liberty $lib
}
read_spef $spef

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set ps [expr {[sta::unit_scale time] / 1e-12}]

# PARASITICS
# Every driver with a load must be annotated, since any net may lie on a path of the macros. The
# report also lists drivers of nets without a load (unused read bits, the tree's dummy loads).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  puts "ERROR report_parasitic_annotation gave no count"
  exit 1
}
set read 0
set in_list 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set in_list 1
    continue
  }
  if {!$in_list || ![regexp {^\s+(\S+)$} $line -> name]} {
    set in_list 0
    continue
  }
  incr read
  set driver [sta::find_pin $name]
  if {$driver eq "NULL" || $driver eq ""} {
    puts "ERROR unannotated driver $name is not in the design"
    exit 1
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] > 0 && $net ne "NULL"
      && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
       + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    puts "UNANNOTATED [get_full_name $driver]"
  }
}
if {$read != $listed} {
  puts "ERROR report_parasitic_annotation listed $listed drivers and $read were read"
  exit 1
}

# MACROS
set srams [get_cells -hierarchical -filter "ref_name == $sram_master" *]
if {[llength $srams] == 0} {
  puts "ERROR no instance of $sram_master in $database"
  exit 1
}

# UNCERTAINTY
# Read back from the worst path into the first macro, so the table shows which margins were timed.
set first_inputs [get_pins -of_objects [lindex $srams 0] -filter "direction == input"]
foreach side {max min} check {setup hold} {
  sta::redirect_string_begin
  report_checks -path_delay $side -to $first_inputs -format full -digits 3
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty\s*$} $text -> uncertainty]} {
    puts "ERROR no clock uncertainty in the worst $check path into [get_full_name [lindex $srams 0]]"
    exit 1
  }
  puts [format "UNCERTAINTY %s %.2f" $check [expr {abs($uncertainty) * $ps}]]
}

# PATHS
# A macro's data inputs are endpoints of their own. Its read data launches paths that end at
# registers, ports or other macros, so those are searched through the output pins.
set report [open $report_file w]
foreach sram $srams {
  set name [get_full_name $sram]
  puts "SRAM $name"
  set pins(inputs) {}
  set pins(outputs) {}
  foreach pin [get_pins -of_objects $sram] {
    if {[get_property $pin direction] eq "output"} {
      lappend pins(outputs) $pin
    } elseif {![get_property $pin is_register_clock]} {
      lappend pins(inputs) $pin
    }
  }

  # Pins with no timed path must be tied inputs or read bits that drive nothing.
  foreach direction {inputs outputs} {
    set timed 0
    set idle 0
    foreach pin $pins($direction) {
      set net [get_nets -quiet -of_objects $pin]
      set has_net [expr {[llength $net] > 0 && $net ne "NULL"}]
      if {[get_property $pin slack_max] eq "INF" && [get_property $pin slack_min] eq "INF"} {
        if {$direction eq "inputs" && [sta::pin_sim_logic_value $pin] in {0 1}} {
          incr idle
        } elseif {$direction eq "outputs" && (!$has_net
            || [llength [get_pins -quiet -of_objects $net -filter "direction != output"]]
             + [llength [get_ports -quiet -of_objects $net]] == 0)} {
          incr idle
        } else {
          puts "UNTIMED [get_full_name $pin]"
        }
        continue
      }
      incr timed
    }
    puts "PINS $name $direction $timed $idle [llength $pins($direction)]"
  }

  foreach direction {inputs outputs} option {-to -through} {
    foreach side {max min} check {setup hold} {
      set worst ""
      set worst_endpoint -
      set endpoints {}
      foreach path_end [find_timing_paths -path_delay $side $option $pins($direction) \
          -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set slack [expr {[get_property $path_end slack] * $ps}]
        dict set endpoints $endpoint 1
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_endpoint $endpoint
        }
      }
      set count [dict size $endpoints]
      set shown -
      if {$count > 0} {
        set shown [format %.4f $worst]
      }
      puts "WORST $name $direction $check $count $shown $worst_endpoint"
      if {$count > 0} {
        puts $report "# $name $direction $check at $corner"
        sta::redirect_string_begin
        report_checks -path_delay $side $option $pins($direction) -format full_clock_expanded \
          -fields {slew cap fanout} -digits 2
        puts $report [sta::redirect_string_end]
      }
    }
  }
}
close $report
puts "DONE $corner"
