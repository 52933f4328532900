source flow/settings.tcl
set corner $::env(MEASURE_CORNER)
set database $::env(MEASURE_DB)
set spef $::env(MEASURE_SPEF)
foreach path [list $database $spef constraints/$design/func.sdc] {
  if {![file exists $path]} {
    puts "ERROR $path is missing"
    exit 1
  }
}

read_db $database
foreach lib [corner_liberty_files [dict get {SS slow FF fast} $corner]] {
  read_liberty $lib
}
set block [ord::get_db_block]

# CELLS
# Standard cells are those of class CORE, so taps and fill are left out. Hold repair names its
# buffers hold<N>, under the module of the load.
set cell_count 0
set cell_area 0.0
set slvt_count 0
set hold_count 0
set hold_area 0.0
set buffer_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    incr buffer_count
  }
  if {[regexp {(^|/)hold[0-9]+$} [string map {\\ {}} [$inst getName]]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts "MEASURE cells $cell_count $cell_area"
puts "MEASURE slvt $slvt_count"
puts "MEASURE hold_buffers $hold_count $hold_area"
puts "MEASURE buffers $buffer_count"
set die [$block getDieArea]
puts "MEASURE die [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"

# PLACEABLE AREA
# As in the floorplan check: rows long enough to hold cells beside the macros, less hard blockages.
set placeable 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [$box dx]] < $min_row_width} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set hard [$blockage getBBox]
    set dx [expr {min([$box xMax], [$hard xMax]) - max([$box xMin], [$hard xMin])}]
    set dy [expr {min([$box yMax], [$hard yMax]) - max([$box yMin], [$hard yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area - [ord::dbu_to_microns $dx] * [ord::dbu_to_microns $dy]}]
    }
  }
  set placeable [expr {$placeable + $area}]
}
puts "MEASURE placeable $placeable"

# CLOCKS
# Latency and skew over every clock pin of the level's registers, with the extracted wires.
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
set_propagated_clock [all_clocks]
sta::redirect_string_begin
report_clock_latency
set latency [sta::redirect_string_end]
set clock ""
set edge ""
foreach line [split $latency "\n"] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    set edge ""
  } elseif {[regexp {^(rise|fall) -> } $line -> edge]} {
  } elseif {$edge eq "rise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> least most]} {
    set insertion($clock) [list $least $most]
  } elseif {$edge eq "rise" && [regexp {^\s*(-?[0-9.]+)\s+skew\s*$} $line -> skew]} {
    if {![info exists insertion($clock)]} {
      puts "ERROR no latency line for $clock in report_clock_latency"
      exit 1
    }
    puts "MEASURE clock $corner $clock [join $insertion($clock)] $skew"
  }
}
if {[array size insertion] == 0} {
  puts "ERROR report_clock_latency gave nothing that could be read"
  puts $latency
  exit 1
}
