source flow/settings.tcl
source flow/stage.tcl
open_stage

# SCAN FLOPS
# Each flop becomes its scan twin with the same name, drive and flavour, and its scan enable on
# the port. The twin has more pins, so the flop is rebuilt rather than swapped. Scan inputs stay
# open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "SCAN $design: $swapped flops replaced by scan flops"

# Every sequential cell must now be a scan flop or a clock gate.
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
if {[llength $plain] > 0} {
  utl::error FLW 20 "[llength $plain] flops without a scan twin, first: [lindex $plain 0]"
}

check_supplies -floorplanning
save_stage
