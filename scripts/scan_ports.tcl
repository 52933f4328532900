set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/cme_top/final/cme_top.v"}]
set lane_netlist [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "build/cme_lane/final/cme_lane.v"}]
set flow_netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/cme_flow/final/cme_flow.v"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set work_dir [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "build/checks/scan_ports"}]
set partitions {u_lane0 cme_lane u_lane1 cme_lane u_lane2 cme_lane u_lane3 cme_lane u_flow cme_flow}

# PIN CLASSES
proc describe {pin} {
  if {[get_property $pin is_port]} {
    return "port [get_full_name $pin]"
  }
  set cell [get_cells -of_objects $pin]
  return "[get_full_name $pin] ([get_property $cell ref_name])"
}

proc is_buffer {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc is_scan_flop {cell} {
  string match SDF* [get_property $cell ref_name]
}

proc problem {text} {
  lappend ::problems $text
}

set problems {}
if {[catch {
  file mkdir $work_dir
  set report [open $work_dir/scan_ports.rpt w]

  # DESIGN
  set lib_dir $flow_home/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libraries $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_$date.lib.gz
    }
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  lappend libraries $lib_dir/fakeram_256x128.lib
  set netlists [list $lane_netlist $flow_netlist $top_netlist]
  foreach path [concat $libraries $netlists] {
    if {![file exists $path]} {
      error "$path is missing"
    }
  }

  # The kit's SIMPLE libraries put timing groups on some output pins, which this check never reads.
  suppress_msg 1212
  foreach library $libraries {
    read_liberty $library
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design cme_top

  # A partition whose module failed to link is an empty box, and the traces below would stop at it.
  foreach {instance level} $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne $level || [llength [get_cells -quiet $instance/*]] == 0} {
      error "$instance is not a linked $level"
    }
  }

  # SCAN INPUTS
  # Every arc is traced, those disabled or held by a tie cell too, so no branch into mission logic
  # can hide behind a constant.
  set scan_inputs {}
  foreach port [get_ports -quiet scan_in*] {
    if {[regexp {^scan_in\[\d+\]$} [get_full_name $port]]} {
      lappend scan_inputs [get_full_name $port]
    }
  }
  set scan_inputs [lsort -dictionary $scan_inputs]
  if {[llength $scan_inputs] == 0} {
    error "no scan_in port found"
  }
  set endpoint_count 0
  set scan_flops {}
  set input_buffers {}
  foreach name $scan_inputs {
    set port [get_ports $name]
    set endpoints {}
    foreach pin [get_fanout -from $port -flat -endpoints_only -trace_arcs all] {
      incr endpoint_count
      dict set endpoints [get_full_name $pin] 1
      set cell [expr {[get_property $pin is_port] ? "" : [get_cells -of_objects $pin]}]
      if {$cell ne "" && [is_scan_flop $cell] && [get_property $pin lib_pin_name] eq "SI"} {
        dict set scan_flops [get_full_name $cell] $cell
        puts $report "$name -> [get_full_name $pin]"
      } else {
        problem "$name reaches [describe $pin], not the SI pin of a scan flop"
      }
    }
    if {[dict size $endpoints] == 0} {
      problem "$name reaches no timing endpoint"
    }
    foreach pin [get_fanout -from $port -flat -trace_arcs all] {
      set pin_name [get_full_name $pin]
      if {$pin_name eq $name || [dict exists $endpoints $pin_name]} {
        continue
      }
      if {[is_buffer $pin]} {
        dict set input_buffers [get_full_name [get_cells -of_objects $pin]] 1
      } else {
        problem "$name passes through [describe $pin], not a buffer or inverter"
      }
    }
  }
  puts [format "SCAN_IN %d ports, %d endpoints, %d scan flops reached at SI, %d buffers and inverters between" \
    [llength $scan_inputs] $endpoint_count [dict size $scan_flops] [dict size $input_buffers]]

  # SCAN ENABLE
  # SE high selects SI in the kit's scan flops, so every flop that a scan input reaches must see
  # scan_en and hold SE low once scan_en is 0.
  set enable [get_ports -quiet scan_en]
  if {$enable eq ""} {
    error "no scan_en port found"
  }
  set enabled {}
  foreach pin [get_fanout -from $enable -flat -endpoints_only -trace_arcs all] {
    dict set enabled [get_full_name $pin] 1
  }
  set_case_analysis 0 $enable
  set held 0
  dict for {flop cell} $scan_flops {
    set select [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    if {![dict exists $enabled [get_full_name $select]]} {
      problem "$flop/SE is not reached from scan_en"
      continue
    }
    set value [sta::pin_sim_logic_value $select]
    if {$value ne "0"} {
      problem "$flop/SE is $value, not 0, under scan_en = 0"
      continue
    }
    incr held
  }
  puts [format "SCAN_EN %d of %d scan flops reached at SI have SE driven from scan_en and low under scan_en = 0" \
    $held [dict size $scan_flops]]
  unset_case_analysis $enable

  # SCAN OUTPUTS
  # The trace back from a flop output stops at its clock pin, so a lone flop is one startpoint.
  set scan_outputs {}
  foreach port [get_ports -quiet scan_out*] {
    if {[regexp {^scan_out\[\d+\]$} [get_full_name $port]]} {
      lappend scan_outputs [get_full_name $port]
    }
  }
  set scan_outputs [lsort -dictionary $scan_outputs]
  if {[llength $scan_outputs] == 0} {
    error "no scan_out port found"
  }
  set last_flops {}
  set output_buffers {}
  foreach name $scan_outputs {
    set port [get_ports $name]
    set starts [get_fanin -to $port -flat -startpoints_only -trace_arcs all]
    set start_cells {}
    foreach pin $starts {
      if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
        dict set start_cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    set gates {}
    set sources {}
    foreach pin [get_fanin -to $port -flat -trace_arcs all] {
      if {[get_full_name $pin] eq $name} {
        continue
      }
      if {[get_property $pin is_port]} {
        lappend sources [get_full_name $pin]
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[is_buffer $pin]} {
        dict set output_buffers [get_full_name $cell] 1
      } elseif {![dict exists $start_cells [get_full_name $cell]]} {
        lappend gates "[get_full_name $cell] ([get_property $cell ref_name])"
      }
    }
    if {[llength $gates] > 0} {
      problem "$name is driven through [lindex $gates 0], not a buffer or inverter"
      continue
    }
    if {[llength $sources] > 0} {
      problem "$name is driven from port [lindex $sources 0]"
      continue
    }
    if {[llength $starts] != 1 || [dict size $start_cells] != 1} {
      problem "$name is driven from [llength $starts] startpoints ([join [lmap pin $starts {describe $pin}] {, }]), not one flop"
      continue
    }
    set cell [get_cells -of_objects [lindex $starts 0]]
    if {![is_scan_flop $cell]} {
      problem "$name is driven by [get_full_name $cell] ([get_property $cell ref_name]), not a scan flop"
      continue
    }
    dict set last_flops [get_full_name $cell] 1
    puts $report "$name <- [get_full_name $cell]"
  }
  puts [format "SCAN_OUT %d ports driven by %d scan flops, %d buffers and inverters between" \
    [llength $scan_outputs] [dict size $last_flops] [dict size $output_buffers]]
  close $report
} message]} {
  puts "FAIL scan-ports: $message"
  exit 1
}

foreach text $problems {
  puts "  $text"
}
if {[llength $problems] > 0} {
  set more [expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]
  puts "FAIL scan-ports: [lindex $problems 0]$more"
  exit 1
}
puts [format "PASS scan-ports: %d scan_in ports end only on SI of %d scan flops held by scan_en, %d scan_out ports each driven by one scan flop" \
  [llength $scan_inputs] [dict size $scan_flops] [llength $scan_outputs]]
exit 0
