source flow/settings.tcl
source flow/stage.tcl

# ONE CORNER, PARASITICS BEFORE CONSTRAINTS
# Sign-off's port budgets count from the register whose clock arrival is nearest the mean, chosen
# while the SDC is read. With the SDC read before the SPEF, or with two corners loaded, another
# register was chosen and the lane's ctx_load_data[89] came out 17 ps better than in sign-off. So
# each corner is judged in a session of its own, with the SPEF read first.
set stage $::env(INPUT_STAGE)
source $platform_dir/liberty_suppressions.tcl
foreach lib $liberty_files {
  read_liberty $lib
}
read_db $build_dir/$stage.odb
read_spef $build_dir/$stage.spef
set ::clock_tree_built 1
read_constraints $sdc_file
set references {}
foreach key [array names ::clock_arrival::chosen] {
  lappend references {*}[split $key ,]
  puts "ECO REFERENCE PIN $key"
}

# FIGURES
# Data pins are counted against the repair's target, clock pins against the SDC's limit alone.
set data_slew_target [expr {$eco_slew_limit * (100 - $eco_slew_margin) / 100.0}]
set slew_misses [sta::max_slew_violation_count]
set data_slew_misses 0
set worst_slew 0.0
set worst_slew_pin ""
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $data_slew_target} {
      incr data_slew_misses
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
}
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set setup_total [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set figures [format "corner %s setup_ps %.2f setup_total_ps %.2f hold_ps %.2f slew_misses %d data_slew_misses %d worst_slew_ps %.1f" \
  $timing_corner $setup $setup_total $hold $slew_misses $data_slew_misses $worst_slew]
puts "ECO TIMING $stage $figures worst_slew_pin $worst_slew_pin"
set file [open $build_dir/${stage}_$timing_corner.timing w]
puts $file $figures
puts $file [list references $references]
close $file

report_checks -path_delay [expr {$timing_corner eq "fast" ? "min" : "max"}] -fields {slew cap fanout} -digits 2
report_check_types -max_slew -violators
if {[info exists ::env(ECO_REPORT_THROUGH)]} {
  report_checks -path_delay max -through [get_ports $::env(ECO_REPORT_THROUGH)] -fields {slew cap fanout} -digits 2
}
