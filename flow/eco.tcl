source flow/settings.tcl
source flow/stage.tcl
open_stage "" $repair_corners
set block [ord::get_db_block]

# ECO ON THE ROUTED DATABASE: VT SWAPS
# A cell of another Vt flavour has the same footprint and pins, so swapping it changes no wire
# and the routed database stays routed. Earlier forms of this stage rerouted: every net again
# (setup 13 ps worse on the flow partition), or only the changed nets (the router stopped on pins
# it did not reach); and the resizer's own repair on extracted wires stopped with RSZ-0074 or a
# crash. So the stage swaps cells on the failing paths to the next faster flavour itself, one
# path at a time, on the extracted wires.

# PARASITICS
# The routed database is extracted in a session of its own (flow/eco_extract.tcl), since
# extraction changes the database's wires: a database saved after it lost the router's patches
# (7,370 min-area violations) or had wires that its GDS lacked (3, on M2).
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/eco_routed.spef
}
puts "ECO BEFORE"
report_stage
report_parasitic_annotation

# FLAVOURS
# RVT, then LVT, then SLVT, by the suffix of the master's name.
set faster {_R _L _L _SL}
proc faster_master {master_name} {
  foreach {suffix next} $::faster {
    if {[string match *$suffix $master_name] && ![string match *_SL $master_name]} {
      set candidate [string range $master_name 0 end-[string length $suffix]]$next
      return [[ord::get_db] findMaster $candidate]
    }
  }
  return NULL
}

# SWAPS
# Each round takes the worst setup paths under the margin (one per endpoint, eco_paths_per_round
# of them) and swaps every cell on them that has a faster flavour, unless the cell's output is
# within the hold margin at the fast corner. The clock tree is left alone, since the later
# stepping may only resize clock cells.
set swapped [dict create]
set rounds 0
while {$rounds < 400} {
  set path_ends [find_timing_paths -path_delay max -group_path_count $eco_paths_per_round \
    -endpoint_path_count 1 -slack_max $eco_setup_margin]
  if {[llength $path_ends] == 0} {
    break
  }
  # The paths' pins are read before any swap, which frees the timer's paths.
  set endpoint [get_full_name [get_property [lindex $path_ends 0] endpoint]]
  set pin_names {}
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {$pin_name ni $pin_names} {
        lappend pin_names $pin_name
      }
    }
  }
  set changed 0
  foreach pin_name $pin_names {
    # A port on the path is no cell's pin.
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    set clock_driver 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_driver 1
      }
    }
    if {$clock_driver} {
      continue
    }
    set master [$inst getMaster]
    set next [faster_master [$master getName]]
    if {$next eq "NULL"} {
      continue
    }
    set hold_slack [get_property $pin slack_min]
    if {$hold_slack ne "" && $hold_slack < $hold_margin} {
      continue
    }
    $inst swapMaster $next
    dict set swapped [$inst getName] [$next getName]
    incr changed
  }
  incr rounds
  # A swap drops the parasitics of the cell's nets in the timer; the wires are unchanged, so
  # the extracted ones are read again.
  if {$changed > 0} {
    foreach corner $repair_corners {
      read_spef -corner $corner $build_dir/eco_routed.spef
    }
  }
  if {$changed == 0} {
    puts "ECO: no faster flavour left on the paths, the worst to $endpoint"
    break
  }
}
puts "ECO [dict size $swapped] cells swapped to a faster flavour in $rounds rounds, no wire changed"

save_stage

puts "ECO AFTER"
report_stage
report_parasitic_annotation
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
