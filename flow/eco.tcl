source flow/settings.tcl
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

proc session {script stage label args} {
  global openroad threads build_dir design
  set log $build_dir/${stage}_$label.log
  set env_words [list DESIGN=$design INPUT_STAGE=$stage]
  foreach {name value} $args {
    lappend env_words $name=$value
  }
  puts "ECO session [file tail $script] $stage $args (log $log)"
  # The tool reads its script a command at a time as it runs, so a script edited during a
  # session ran on from the wrong place (an ECO round ended in "invalid command name" past its
  # last line). Each session runs a copy taken when it starts.
  file mkdir $build_dir/scripts
  set copy $build_dir/scripts/${stage}_$label.tcl
  file copy -force $script $copy
  set script $copy
  # The log has the tool's messages but not a Tcl error, which only the last lines of the
  # session's output show.
  exec env {*}$env_words $openroad -no_init -exit -threads $threads -log $log $script 2>@ stderr \
    | tail -n 3 >@ stdout
}

proc read_figures {file} {
  set channel [open $file]
  set figures [string trim [read $channel]]
  close $channel
  return $figures
}

# The router's violations from its last report; a missing report counts as unknown.
proc router_violations {report} {
  if {![file exists $report]} {
    return -1
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# ROUNDS ON THE ROUTED DATABASE
# Each round is extracted, timed at each corner alone, and repaired and routed again until setup,
# hold, transition and the router's checks are clean, or eco_rounds have run.
# ECO_RESUME=N takes up the rounds at eco_N, whose database an earlier run of the rounds wrote, so
# that an ECO stopped between rounds needn't repeat the rounds before it.
file mkdir $build_dir
set first_round [expr {[info exists ::env(ECO_RESUME)] ? $::env(ECO_RESUME) : 0}]
if {$first_round == 0} {
  session flow/eco_names.tcl eco_0 names
  set drc_report $eco_input_drc
} else {
  if {![file exists $build_dir/eco_$first_round.odb] || ![file exists $build_dir/eco_$first_round.changes]} {
    error "ECO_RESUME=$first_round: no finished eco_$first_round in $build_dir"
  }
  # A swap round keeps the router's report of the round before it.
  set drc_report $eco_input_drc
  for {set earlier $first_round} {$earlier > 0} {incr earlier -1} {
    if {[file exists $build_dir/eco_${earlier}_drc.rpt]} {
      set drc_report $build_dir/eco_${earlier}_drc.rpt
      break
    }
  }
  puts "ECO resumed at eco_$first_round"
}
set clean 0
set clock_swapped 0
for {set round $first_round} {1} {incr round} {
  set stage eco_$round
  set start [clock seconds]
  session flow/eco_extract.tcl $stage extract
  session flow/eco_timing.tcl $stage slow TIMING_CORNER slow
  session flow/eco_timing.tcl $stage fast TIMING_CORNER fast
  set slow [read_figures $build_dir/${stage}_slow.timing]
  set fast [read_figures $build_dir/${stage}_fast.timing]
  set violations [router_violations $drc_report]
  set line [format "%s setup_ps %.2f hold_slow_ps %.2f hold_fast_ps %.2f slew_misses %d data_slew_misses %d worst_slew_ps %.1f drc %d" \
    $stage [dict get $slow setup_ps] [dict get $slow hold_ps] [dict get $fast hold_ps] \
    [expr {max([dict get $slow slew_misses], [dict get $fast slew_misses])}] \
    [dict get $slow data_slew_misses] [dict get $slow worst_slew_ps] $violations]
  puts "ECO $line"
  set metrics [open $build_dir/metrics.txt a]
  puts $metrics $line
  close $metrics

  # Hold must keep the repair's margin, setup only its sign-off limit.
  set others_clean [expr {[dict get $slow hold_ps] >= $hold_margin && [dict get $fast hold_ps] >= $hold_margin &&
    [dict get $slow slew_misses] == 0 && [dict get $fast slew_misses] == 0 && $violations == 0}]
  set clean [expr {$others_clean && [dict get $slow setup_ps] >= 0}]
  set clock_swaps_due [expr {$clean && [dict size $eco_clock_swaps] > 0 && !$clock_swapped}]
  if {($clean && !$clock_swaps_due) || $round == $eco_rounds} {
    break
  }
  # A database whose only misses are transitions within eco_slew_swap_ps of the limit at the slow
  # corner gets flavour swaps on those nets' drivers, which change no wire, in place of a routed
  # round.
  set slew_swaps_due [expr {$eco_slew_swap_ps > 0 && [dict get $slow setup_ps] >= 0 &&
    [dict get $slow hold_ps] >= $hold_margin && [dict get $fast hold_ps] >= $hold_margin &&
    [dict get $fast slew_misses] == 0 && $violations == 0 && [dict get $slow slew_misses] > 0 &&
    [dict get $slow worst_slew_ps] <= $eco_slew_limit + $eco_slew_swap_ps}]

  # The session's SDC names the slow corner's reference registers for the port budgets.
  set channel [open $sdc_file]
  set constraints [read $channel]
  close $channel
  foreach {clock pin} [dict get $slow references] {
    set constraints [string map [list "\[at_mean_arrival $clock\]" \
      "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $constraints]
  }
  set channel [open $build_dir/$stage.sdc w]
  puts -nonewline $channel $constraints
  close $channel

  # A database that misses only setup gets Vt swaps, which need no routing and keep the router's
  # report; anything else is repaired and routed again.
  # The clock branches' listed flavours come once the database is clean.
  if {$clock_swaps_due} {
    session flow/eco_clock_swap.tcl $stage clock_swap OUTPUT_STAGE eco_[expr {$round + 1}]
    set clock_swapped 1
  } elseif {$slew_swaps_due} {
    session flow/eco_swap.tcl $stage slew_swap OUTPUT_STAGE eco_[expr {$round + 1}] SWAP_FOR slew
  } elseif {$others_clean} {
    session flow/eco_swap.tcl $stage swap OUTPUT_STAGE eco_[expr {$round + 1}]
  } else {
    # A round that stopped on a pin without access is run again in a new session, which frees
    # the listed pins' nets first (eco_route_fresh_session).
    set access_file $build_dir/eco_[expr {$round + 1}].access
    file delete $access_file
    for {set attempt 0} {[catch {session flow/eco_round.tcl $stage round OUTPUT_STAGE eco_[expr {$round + 1}]} message]} {incr attempt} {
      if {!$eco_route_fresh_session || ![file exists $access_file] || $attempt == 3} {
        error $message
      }
      puts "ECO round $round: a new session for the pins in [file tail $access_file]"
    }
    set drc_report $build_dir/eco_[expr {$round + 1}]_drc.rpt
  }
  puts "ECO round $round: [read_figures $build_dir/eco_[expr {$round + 1}].changes],\
    [expr {[clock seconds] - $start}] s"
}

if {$clean} {
  puts "ECO clean after $round rounds"
} else {
  puts "ECO NOT CLEAN after $round rounds, the limit: $line"
}
file copy -force $build_dir/$stage.odb $build_dir/eco.odb
