source flow/settings.tcl
source flow/stage.tcl

# Views go beside the level's databases, or where a hand-off asks for them.
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build_dir}]
file mkdir $view_dir

# CONSTRAINTS FOR THE MODEL
# The timing model would count each input's driving cell into every arc, so the views are
# written from the flow SDC without its driving cells. The input delays are left out too. The
# model times each input from an edge of its own, and the check arcs below time them from the
# clock edge, which would have to replace port budgets given with a reference pin.
set source [open $sdc_file]
set text [read $source]
close $source
set model_sdc $view_dir/views_$timing_corner.sdc
set target [open $model_sdc w]
foreach line [split $text "\n"] {
  if {![string match set_driving_cell* $line] && ![string match set_input_delay* $line]} {
    puts $target $line
  }
}
close $target

open_stage $model_sdc

# PARASITICS
# The routed partition is extracted with the platform's rules. ASAP7 has one set, so every
# corner reads the same. CI writes its views from the placed database, which has no wires yet.
if {$::env(INPUT_STAGE) eq "placed"} {
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

  # The timer takes the extracted parasitics only from a SPEF, so they are written and read
  # back. Without this the models had no wires, and their clock insertion was 90 ps short.
  write_spef $view_dir/views_$timing_corner.spef
  read_spef $view_dir/views_$timing_corner.spef
}

# VIEWS
# One corner a session, so that each view holds its own corner's delays, with the partition's
# propagated clock tree inside every arc.
set view_file $view_dir/${design}_$timing_corner.lib
write_timing_model -library_name ${design}_$timing_corner $view_file

# MEAN REGISTER INSERTION
# The top balances each partition's registers against its own by their mean clock arrival, the
# point from which both levels count their port budgets. The model's clock-tree-path arc is not
# that mean (lane 309.4 ps against a mean of 277.9 ps at SS, flow partition 241.6 against 225.8),
# and a tree built on it clocked the lanes' registers 41 to 51 ps before the top's. The mean goes
# into the view's comment attribute, which the top's tree stage reads.
set insertion_total 0.0
set registers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set pin [get_pins [string map {\\ {}} [$inst getName]]/CLK]
    set insertion_total [expr {$insertion_total + [get_property $pin arrival_max_rise]}]
    incr registers
  }
}
if {$registers == 0} {
  utl::error FLW 93 "no register to take the mean clock insertion from"
}
set insertion_mean [expr {$insertion_total / $registers}]
set source [open $view_file]
set text [read $source]
close $source
set comment [format {comment                        : "register clock insertion mean %.3f ps over %d registers";} \
  $insertion_mean $registers]
if {[regsub {comment\s+: "";} $text $comment text] != 1} {
  utl::error FLW 94 "$view_file: the view has no empty comment attribute to carry the mean insertion"
}
set target [open $view_file w]
puts -nonewline $target $text
close $target
puts [format "VIEW %s: register clock insertion mean %.1f ps over %d registers" $timing_corner $insertion_mean $registers]
if {$timing_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# SETUP AND HOLD ARCS
# write_timing_model leaves out the SDC's derates and times every input from an ideal edge, and
# the top derates only a view's delay arcs. Inputs into the lanes then read 24 to 45 ps better at
# the top than in flat timing, the most where the top drove a lane pin at 107 ps. Each input's
# setup and hold values are corrected here by the change in its worst slack between the model's
# conditions (no derates, an ideal edge) and the SDC's derates at each of the kit's input
# transitions, and become tables of the pin's transition. The inputs are timed from an edge of
# the first clock with no latency, so that no CRPR enters their slack. An input that reaches
# registers of two clocks gets its worst path's correction on both arcs.
set clock [lindex [all_clocks] 0]
set clock_ports {}
foreach each_clock [all_clocks] {
  foreach source [get_property $each_clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock $clock $data_inputs

proc input_slacks {ports} {
  set slacks {}
  foreach port $ports {
    foreach side {max min} type {setup_rising hold_rising} {
      foreach edge {rise fall} {
        dict set slacks [list [get_full_name $port] $type $edge] [get_property $port slack_${side}_$edge]
      }
    }
  }
  return $slacks
}

set input_slews {5 10 20 40 80 160 320}  ;# ps, the kit's own table index
set derated {}
foreach slew $input_slews {
  set_input_transition $slew $data_inputs
  lappend derated [input_slacks $data_inputs]
}
# The model's own conditions come last, since nothing below times the design again.
unset_timing_derate
set_input_transition 0 $data_inputs
set plain [input_slacks $data_inputs]
set corrections {}
dict for {key base} $plain {
  foreach slacks $derated {
    set slack [dict get $slacks $key]
    if {[string is double -strict $base] && [string is double -strict $slack] && abs($base) < 1e20 && abs($slack) < 1e20} {
      dict lappend corrections $key [expr {$base - $slack}]
    }
  }
}

set source [open $view_file]
set lines [split [read $source] "\n"]
close $source
set template_line [lsearch -regexp $lines {^\s*lu_table_template\(}]
if {$template_line < 0} {
  utl::error FLW 96 "$view_file: the view has no table template to put the transition template beside"
}
if {[lsearch -regexp $lines {timing_type : combinational}] >= 0} {
  utl::error FLW 97 "$view_file: an input reaches an output, so its slack is not its check arc's"
}
set template [list \
  "  lu_table_template(input_transition) \{" \
  "    variable_1 : constrained_pin_transition;" \
  "    index_1(\"[join $input_slews {, }]\");" \
  "  \}"]
set lines [linsert $lines $template_line {*}$template]
set rewritten {}
set pin ""
set timing_type ""
set key ""
set replaced 0
foreach line $lines {
  regexp {^\s*pin\("(.+)"\)} $line -> pin
  regexp {^\s*timing_type : (\w+);} $line -> timing_type
  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
    set key [list $pin $timing_type $edge]
    if {![dict exists $corrections $key] || [llength [dict get $corrections $key]] != [llength $input_slews]} {
      utl::error FLW 98 "$view_file: no derated slack for the $timing_type $edge arc of $pin"
    }
    lappend rewritten "$indent${edge}_constraint(input_transition) \{"
    continue
  }
  if {$key ne "" && [regexp {^(\s*)values\("(\S+)"\);$} $line -> indent value]} {
    set table [lmap correction [dict get $corrections $key] {format %.5f [expr {$value + $correction}]}]
    lappend rewritten "${indent}values(\"[join $table {, }]\");"
    set key ""
    incr replaced
    continue
  }
  lappend rewritten $line
}
set target [open $view_file w]
puts -nonewline $target [join $rewritten "\n"]
close $target
puts "VIEW $timing_corner: $replaced setup and hold arcs derated, at [llength $input_slews] input transitions"

# PLANNED BLOCKAGE
# The writer blocks the bounding box of all shapes, which reaches every edge that has pins. The
# partition routes only in its own area (flow/margins.tcl), so the abstract blocks that instead,
# and leaves the rest of the margin to the top. The top keeps the writer's blockage.
if {$timing_corner eq "slow" && $design in $partitions} {
  source flow/margins.tcl
  set obstruction ""
  foreach rect [margin_own_rects] {
    append obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$rect]
  }
  set source [open $view_dir/$design.lef]
  set text [read $source]
  close $source
  set obs_start [string first "  OBS" $text]
  if {$obs_start < 0} {
    utl::error FLW 91 "$design.lef: the abstract has no OBS section"
  }
  set obs_end [expr {[string first "  END" $text $obs_start] + 5}]
  set layers [regexp -all -inline -line {^\s*LAYER\s+\S+\s*;} [string range $text $obs_start $obs_end]]
  if {[llength $layers] == 0} {
    utl::error FLW 92 "$design.lef: the OBS section names no layer"
  }
  set section "  OBS\n"
  foreach layer $layers {
    append section "[string trimright $layer]\n$obstruction"
  }
  append section "  END"
  set target [open $view_dir/$design.lef w]
  puts -nonewline $target "[string range $text 0 [expr {$obs_start - 1}]]$section[string range $text $obs_end end]"
  close $target
  puts "ABSTRACT: [llength $layers] layers blocked over [llength [margin_own_rects]] rectangles"
}

# MIRRORING
# The top places mirrored copies, which the abstract must allow.
if {$timing_corner eq "slow" && $design in $partitions} {
  set source [open $view_dir/$design.lef]
  set text [read $source]
  close $source
  set target [open $view_dir/$design.lef w]
  puts -nonewline $target [string map [list "  CLASS BLOCK ;\n" "  CLASS BLOCK ;\n  SYMMETRY X Y ;\n"] $text]
  close $target
}
