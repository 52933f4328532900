source flow/settings.tcl
source flow/stage.tcl
open_stage
set block [ord::get_db_block]

# SCAN FLOPS BY PLACE
# Every flop is on clk, those behind clock gates too, so the chains take them in any mix.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
set flops [lsort -real -index 1 $flops]

# Flops in bands of the given height, alternately west to east and back, from the south band
# up or from the north band down. A band of height h over a region W x H holding n flops costs
# about W H / h across the bands and n h / 3 within them, so h = sqrt(3 W H / n) is the shortest.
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

# CHAINS BY STRIPE
# The flops are cut into equal west-to-east stripes, one a chain. Each chain climbs the west half
# of its stripe and comes down the east half, so both ends lie near the south edge and its pins.
set count [llength $flops]
set chains {}
set first 0
for {set stripe 0} {$stripe < $scan_chains} {incr stripe} {
  set last [expr {($stripe + 1) * $count / $scan_chains}]
  set members [lrange $flops $first [expr {$last - 1}]]
  set half [expr {[llength $members] / 2}]
  lappend chains [concat \
    [serpentine [lrange $members 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $members $half end] 0]]
  set first $last
}

# PORTS BY PLACE
# Stripe k from the west takes the k-th scan input pin from the west, whatever its bus index.
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set inputs {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  lappend inputs [list $index [lindex [pin_centre $bterm] 0]]
}
set chain_indices {}
foreach entry [lsort -integer -index 1 $inputs] {
  lappend chain_indices [lindex $entry 0]
}

# PORT BUFFERS
# Each scan port gets its own buffer beside its pin, placed here and legalized below.
set core [$block getCoreArea]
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

# STITCH
# scan_in -> buffer -> SI ... QN -> SI ... QN -> buffer -> scan_out. SDFH has only QN, so every
# flop inverts the shifted value.
set listing [open $build_dir/chains.txt w]
foreach chain $chains index $chain_indices {
  set input_port [$block findBTerm "scan_in\[$index\]"]
  set buffer [port_buffer "scan_in_buffer_$index" $input_port]
  [$buffer findITerm A] connect [$input_port getNet]
  set shift_net [odb::dbNet_create $block "scan_chain_${index}_in"]
  [$buffer findITerm Y] connect $shift_net

  set position 0
  set length 0
  set previous [$buffer getLocation]
  foreach flop $chain {
    set here [$flop getLocation]
    set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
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
      utl::error FLW 40 "scan_out\[$index\] is driven by [$driver getName], not a tie cell"
    }
  }
  set buffer [port_buffer "scan_out_buffer_$index" $output_port]
  [$buffer findITerm A] connect $shift_net
  [$buffer findITerm Y] connect $port_net
  set here [$buffer getLocation]
  set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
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
