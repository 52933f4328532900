source flow/settings.tcl
source flow/stage.tcl
source flow/eco_open.tcl

# VT SWAPS
# A cell of another Vt flavour has the same footprint and pins, so a swap changes no wire and the
# extracted parasitics stay valid. A round of routing costs an hour or more on the lane, so a
# database that misses only setup is mended by swaps alone.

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

# TRANSITION
# With SWAP_FOR=slew the session mends pins a little over the transition limit instead: the
# driver of each such pin's net takes its next faster flavour, one step at a time, until the
# net's pins are within the limit or no faster flavour is left. A driver whose output is within
# the hold margin at the fast corner is left alone, as are clock drivers and hardened blocks.
if {[info exists ::env(SWAP_FOR)] && $::env(SWAP_FOR) eq "slew"} {
  proc late_drivers {} {
    set drivers [dict create]
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
      }
      set driver ""
      set late 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          set pin [get_pins -quiet [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
          if {$pin ne "" && [get_property $pin slew_max] > $::eco_slew_limit} {
            set late 1
          }
        }
      }
      if {$late && $driver ne ""} {
        dict set drivers [$driver getName] $driver
      }
    }
    return $drivers
  }
  set swapped [dict create]
  for {set step 0} {$step < 3} {incr step} {
    set changed 0
    dict for {name inst} [late_drivers] {
      if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
        puts "ECO SLEW SWAP: $name is a block or not to be touched, left"
        continue
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      if {$output eq "" || [[$output getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set next [faster_master [[$inst getMaster] getName]]
      set pin [get_pins [string map {\\ {}} "$name/[[$output getMTerm] getName]"]]
      set hold_slack [get_property $pin slack_min]
      if {$next eq "NULL" || ($hold_slack ne "" && $hold_slack < $hold_margin)} {
        puts "ECO SLEW SWAP: $name ([[$inst getMaster] getName]) has no faster flavour or no hold to spare, left"
        continue
      }
      puts "ECO SLEW SWAP: $name [[$inst getMaster] getName] to [$next getName]"
      $inst swapMaster $next
      dict set swapped $name [$next getName]
      incr changed
    }
    if {$changed == 0} {
      break
    }
    foreach corner $repair_corners {
      read_spef -corner $corner $build_dir/$stage.spef
    }
  }
  puts "ECO SLEW SWAPS $stage: [dict size $swapped] drivers to a faster flavour, [dict size [late_drivers]] nets still over, no wire changed"
  set summary [open $build_dir/$::env(OUTPUT_STAGE).changes w]
  puts $summary "added 0 resized [dict size $swapped] moved 0 removed 0 rewired 0"
  close $summary
  save_stage
  exit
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
      read_spef -corner $corner $build_dir/$stage.spef
    }
  }
  if {$changed == 0} {
    puts "ECO: no faster flavour left on the paths, the worst to $endpoint"
    break
  }
}
puts "ECO SWAPS $stage: [dict size $swapped] cells to a faster flavour in $rounds rounds, no wire changed"
set summary [open $build_dir/$::env(OUTPUT_STAGE).changes w]
puts $summary "added 0 resized [dict size $swapped] moved 0 removed 0 rewired 0"
close $summary
save_stage
