source flow/settings.tcl
source flow/stage.tcl
source flow/eco_open.tcl

# CLOCK BRANCH FLAVOURS
# A level's clock branches can be moved earlier by a faster flavour of the same cell, which keeps
# every wire. The cells and flavours come from eco_clock_swaps in the settings, with the reason.
set swapped 0
# A name that ends in * takes every cell it matches, since the tree numbers the delays it inserts.
set listed {}
dict for {name master_name} $eco_clock_swaps {
  set master [[ord::get_db] findMaster $master_name]
  set insts {}
  if {[string index $name end] eq "*"} {
    foreach inst [$block getInsts] {
      if {[string match $name [$inst getName]]} {
        lappend insts $inst
      }
    }
  } else {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend insts $inst
    }
  }
  if {[llength $insts] == 0 || $master eq "NULL"} {
    utl::error FLW 25 "ECO clock swap: no cell $name or no master $master_name"
  }
  foreach inst $insts {
    lappend listed $inst $master_name
  }
}
foreach {inst master_name} $listed {
  set name [$inst getName]
  set master [[ord::get_db] findMaster $master_name]
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    utl::error FLW 26 "ECO clock swap: $master_name is not of [$old getName]'s footprint"
  }
  if {[$old getName] eq $master_name} {
    continue
  }
  set pin [get_pins [string map {\\ {}} $name]/Y]
  set before [get_property $pin arrival_max_rise]
  $inst swapMaster $master
  foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/$::env(INPUT_STAGE).spef
  }
  puts [format "ECO CLOCK SWAP %s: %s to %s, output %.1f to %.1f ps" $name [$old getName] $master_name \
    $before [get_property $pin arrival_max_rise]]
  incr swapped
}
set summary [open $build_dir/$::env(OUTPUT_STAGE).changes w]
puts $summary "added 0 resized $swapped moved 0 removed 0 rewired 0"
close $summary
save_stage
