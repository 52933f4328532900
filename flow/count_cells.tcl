source flow/settings.tcl
read_db $build_dir/synth.odb
set block [ord::get_db_block]

# COUNT BY KIND AND FLAVOUR
set counts [dict create total 0 flops 0 clock_gates 0 macros 0 L 0 R 0 SL 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  dict incr counts total
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match DFF* $name] || [string match SDF* $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts $flavour
  }
}

set total [dict get $counts total]
puts [format "CELLS %s: %d standard cells, %d flops, %d clock gates, %d macros, %.1f um2" \
  $design $total [dict get $counts flops] [dict get $counts clock_gates] [dict get $counts macros] $cell_area]
puts [format "FLAVOURS %s: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $design \
  [expr {100.0 * [dict get $counts L] / $total}] \
  [expr {100.0 * [dict get $counts R] / $total}] \
  [expr {100.0 * [dict get $counts SL] / $total}]]
