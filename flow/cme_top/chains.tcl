source flow/settings.tcl
source flow/stage.tcl
open_stage
set block [ord::get_db_block]

# SCAN FLOPS BY CLOCK
# The partitions stitch chains 0 to 19 themselves. The top's own flops go on chains 20 to 22
# if they are clocked by clk and on chain 23 if by axi_clk, so no chain mixes clocks.
proc clock_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

set domains [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    utl::error FLW 60 "[$inst getName] is clocked from '$port', neither clk nor axi_clk"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Flops in bands of the given height, alternately west to east and back, from the south band
# up or from the north band down. Bands of h = sqrt(3 W H / n) give the shortest chain.
proc serpentine {flops northward} {
  global row_height
  set xs {}
  set ys {}
  foreach flop $flops {
    lappend xs [lindex $flop 1]
    lappend ys [lindex $flop 2]
  }
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $row_height)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], $row_height)}]
  set band_height [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
  set band_height [expr {max(1, round($band_height / $row_height)) * $row_height}]
  set banded {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int(floor($y / $band_height))}]
    lappend banded [list $band [expr {$band % 2 == 0 ? $x : -$x}] $inst]
  }
  set banded [lsort -real -index 1 $banded]
  set banded [lsort -integer -index 0 [expr {$northward ? "-increasing" : "-decreasing"}] $banded]
  set order {}
  foreach entry $banded {
    lappend order [lindex $entry 2]
  }
  return $order
}

# A stripe climbs its west half and comes down its east half, so that both ends lie near the
# south edge, where the scan inputs and outputs are.
proc stripe_chain {flops} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  concat [serpentine [lrange $flops 0 [expr {$half - 1}]] 1] [serpentine [lrange $flops $half end] 0]
}

# CHAINS
# The clk flops are cut into three west-to-east stripes of equal count, chains 20 to 22 from
# the west, and the axi_clk flops make chain 23.
set core_flops [lsort -real -index 1 [dict get $domains clk]]
set count [llength $core_flops]
set chains [dict create]
set first 0
foreach index {20 21 22} stripe {0 1 2} {
  set last [expr {($stripe + 1) * $count / 3}]
  dict set chains $index [stripe_chain [lrange $core_flops $first [expr {$last - 1}]]]
  set first $last
}
dict set chains 23 [stripe_chain [dict get $domains axi_clk]]

# PORT BUFFERS
# Each scan port gets its own buffer beside its pin, placed here and legalized below.
set core [$block getCoreArea]
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc port_buffer {name bterm} {
  global block core scan_port_buffer
  lassign [pin_centre $bterm] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc distance {from to} {
  expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}
}

# STITCH
# scan_in -> buffer -> SI ... QN -> SI ... QN -> buffer -> scan_out. SDFH has only QN, so every
# flop inverts the shifted value.
set listing [open $build_dir/chains.txt w]
dict for {index chain} $chains {
  set input_port [$block findBTerm "scan_in\[$index\]"]
  set input_net [$input_port getNet]
  if {[llength [$input_net getITerms]] > 0} {
    utl::error FLW 61 "scan_in\[$index\] already has loads"
  }
  set buffer [port_buffer "scan_in_buffer_$index" $input_port]
  [$buffer findITerm A] connect $input_net
  set shift_net [odb::dbNet_create $block "scan_chain_${index}_in"]
  [$buffer findITerm Y] connect $shift_net

  set position 0
  set length 0
  set previous [$buffer getLocation]
  foreach flop $chain {
    set here [$flop getLocation]
    set length [expr {$length + [distance $previous $here]}]
    set previous $here
    [$flop findITerm SI] connect $shift_net
    set shift_net [[$flop findITerm QN] getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "scan_chain_${index}_$position"]
      [$flop findITerm QN] connect $shift_net
    }
    puts $listing "$index $position [string map {\\ {}} [$flop getName]]"
    incr position
  }

  # The RTL ties scan_out low, and the tie cell gives way to the chain's last flop.
  set output_port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$output_port getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    } else {
      utl::error FLW 62 "scan_out\[$index\] is driven by [$driver getName], not a tie cell"
    }
  }
  set buffer [port_buffer "scan_out_buffer_$index" $output_port]
  [$buffer findITerm A] connect $shift_net
  [$buffer findITerm Y] connect $port_net
  set length [expr {$length + [distance $previous [$buffer getLocation]]}]
  puts [format "CHAIN %d: %d flops from scan_in\[%d\] to scan_out\[%d\], %.0f um from pin to pin" \
    $index $position $index $index [ord::dbu_to_microns $length]]
}
close $listing

# LEGALIZE
global_connect
detailed_placement
check_placement
estimate_parasitics -placement

# Every scan input is now driven, so check_setup must find nothing left open.
check_constraints
check_supplies
save_stage
