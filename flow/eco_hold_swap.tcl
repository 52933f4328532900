# HOLD BY DELAY CELLS IN PLACE
# Sourced by eco_round.tcl before the hold repair when the settings list eco_hold_swaps, a dict of
# a buffer master and a delay cell of the same footprint (the kit's HB cells). An earlier hold
# buffer (hold<N>) on a path that misses the repair's hold margin becomes the delay cell where it
# stands: the same width, so it keeps its place and counts as resized, neither added nor moved.
# At FF a BUFx2 gives about 15 ps and an HB2xp67 about 21 ps into 1 fF, in the same five sites.
# A swap that leaves the cell's setup slack under the repair's setup margin, or its output slew
# over the repair's slew goal (the delay cell's drive is weaker), is taken back. The hold repair after
# it adds buffers for what remains.
set hold_target [expr {$hold_margin + $eco_hold_repair_margin}]
# The database's names escape the brackets, as the timer's patterns want them.
proc sta_cell {inst} {
  get_cells [$inst getName]
}
set swap_candidates {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {(^|/)hold[0-9]+$} $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $eco_hold_swaps $master]} {
    continue
  }
  set output [get_pins -of_objects [sta_cell $inst] -filter "direction == output"]
  set hold_slack [get_property $output slack_min]
  if {$hold_slack eq "INF" || $hold_slack >= $hold_target} {
    continue
  }
  lappend swap_candidates [list $hold_slack $inst $name]
}

set swaps 0
set taken_back 0
foreach candidate [lsort -real -index 0 $swap_candidates] {
  lassign $candidate before inst name
  set output [get_pins -of_objects [sta_cell $inst] -filter "direction == output"]
  # An earlier swap on the same path may have closed it.
  if {[get_property $output slack_min] >= $hold_target} {
    continue
  }
  set old_master [$inst getMaster]
  set new_master [[ord::get_db] findMaster [dict get $eco_hold_swaps [$old_master getName]]]
  if {$new_master eq "NULL"} {
    utl::error FLW 24 "ECO hold swaps: no master [dict get $eco_hold_swaps [$old_master getName]]"
  }
  if {[$new_master getWidth] != [$old_master getWidth]} {
    utl::error FLW 25 "ECO hold swaps: [$new_master getName] is not as wide as [$old_master getName]"
  }
  $inst swapMaster $new_master
  set output [get_pins -of_objects [sta_cell $inst] -filter "direction == output"]
  if {[get_property $output slack_max] < $eco_setup_margin ||
      [get_property $output slew_max] > $eco_slew_limit * (100 - $eco_slew_margin) / 100.0} {
    $inst swapMaster $old_master
    incr taken_back
    continue
  }
  incr swaps
}
puts "ECO ROUND $stage: [llength $swap_candidates] hold buffers under $hold_target ps, $swaps made\
  [join [dict values $eco_hold_swaps] /], $taken_back taken back"

# HOLD BY SLOWER FLAVOURS IN PLACE
# Most of the lane's remaining B hold misses are scan hops from one clock gate's leaf group to
# another's, a flop's QN straight into the next flop's SI with no cell between. A cell on such a
# path whose master has a slower flavour of the same footprint (eco_hold_flavours, from one
# suffix to another: the kit's flavours share their footprints) takes it in place, the launching
# flop included, until the endpoint meets the hold target. A swap is taken back when it leaves
# the cell's setup slack under the repair's setup margin, its output slew over the slew goal, or
# the hold or setup slack at its own inputs lower than before and under their margins. Clock cells
# are left to the clock rules.
if {[info exists eco_hold_flavours] && [llength $eco_hold_flavours] == 2} {
  lassign $eco_hold_flavours fast_suffix slow_suffix
  set slew_goal [expr {$eco_slew_limit * (100 - $eco_slew_margin) / 100.0}]
  set clock_drivers [clock_cells]
  set path_ends [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 100000 \
    -endpoint_path_count 1]
  set endpoints {}
  foreach path_end $path_ends {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
        lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      }
    }
    # The endpoint is kept as the timer's pin, which outlives the path ends. Looked up again by
    # its name, an SRAM's bus pin (u_macro/wd_in[80]) was not found, since an escaped bracket
    # matches only a bracket inside a name.
    lappend endpoints [list [get_property $path_end endpoint] $cells]
  }
  set flavour_swaps 0
  set flavour_back 0
  set flavour_closed 0
  foreach entry $endpoints {
    lassign $entry endpoint_pin cells
    foreach inst $cells {
      if {[get_property $endpoint_pin slack_min] >= $hold_target} {
        break
      }
      if {[dict exists $clock_drivers [$inst getName]]} {
        continue
      }
      set old_master [$inst getMaster]
      set old_name [$old_master getName]
      if {![string match *$fast_suffix $old_name]} {
        continue
      }
      set new_master [[ord::get_db] findMaster [string range $old_name 0 end-[string length $fast_suffix]]$slow_suffix]
      if {$new_master eq "NULL" || [$new_master getWidth] != [$old_master getWidth]} {
        continue
      }
      set cell [sta_cell $inst]
      set inputs_before {}
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        lappend inputs_before $pin [get_property $pin slack_min] [get_property $pin slack_max]
      }
      set before [get_property $endpoint_pin slack_min]
      $inst swapMaster $new_master
      set keep [expr {[get_property $endpoint_pin slack_min] > $before}]
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $pin slack_max] < $eco_setup_margin || [get_property $pin slew_max] > $slew_goal} {
          set keep 0
        }
      }
      foreach {pin hold setup} $inputs_before {
        set hold_now [get_property $pin slack_min]
        set setup_now [get_property $pin slack_max]
        if {($hold ne "INF" && $hold_now < $hold && $hold_now < $hold_target) ||
            ($setup ne "INF" && $setup_now < $setup && $setup_now < $eco_setup_margin)} {
          set keep 0
        }
      }
      if {!$keep} {
        $inst swapMaster $old_master
        incr flavour_back
        continue
      }
      incr flavour_swaps
    }
    if {[get_property $endpoint_pin slack_min] >= $hold_target} {
      incr flavour_closed
    }
  }
  puts "ECO ROUND $stage: [llength $endpoints] endpoints under $hold_target ps, $flavour_swaps cells made\
    *$slow_suffix, $flavour_back taken back, $flavour_closed endpoints closed"
}

# The timer's worst slack after swapMaster read -969 ps with no path behind it, until the delays
# were computed again (7.61 ps, as before the swaps), so the hold repair starts from fresh delays.
sta::delays_invalid
