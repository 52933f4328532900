package require json

lassign $argv design report_file database gds summary_file
set source [open $report_file]
set report [json::json2dict [read $source]]
close $source

# SAME LAYOUT
# The report must be of the handed-off database and GDS, found among its inputs by file name.
set lines {}
set mismatches 0
foreach file [list $database $gds] {
  set judged ""
  dict for {path hash} [dict get $report inputs] {
    if {[file tail $path] eq [file tail $file]} {
      set judged $hash
    }
  }
  set handed [lindex [exec sha256sum $file] 0]
  if {$judged eq ""} {
    lappend lines "[file tail $file]: not among the report's inputs"
    incr mismatches
  } elseif {$judged ne $handed} {
    lappend lines "[file tail $file]: sha256 $handed, but the report judged $judged"
    incr mismatches
  } else {
    lappend lines "[file tail $file]: sha256 $handed, the file that the report judged"
  }
}

# CHECKS
set counts [dict create]
set findings {}
dict for {check result} [dict get $report checks] {
  set status [dict get $result status]
  dict incr counts $status
  if {$status eq "pass"} {
    continue
  }
  lappend findings "$check: $status"
  foreach item [dict get $result items] {
    if {[dict get $item status] ne "pass"} {
      lappend findings "    [dict get $item name]: [dict get $item text]"
    }
  }
  foreach note [dict get $result notes] {
    lappend findings "    note: $note"
  }
}

if {$mismatches > 0} {
  puts stderr "$report_file is not of the handed-off layout"
  puts stderr [join $lines "\n"]
  exit 1
}

set target [open $summary_file w]
puts $target "$design: SIGNOFF [dict get $report verdict] (signoff [dict get $report version])"
puts $target "checks: [join [lmap {status count} $counts {string cat "$count $status"}] {, }]"
if {[llength [dict get $report not_run]] > 0} {
  puts $target "not run: [join [dict get $report not_run] {, }]"
}
puts $target ""
puts $target [join $lines "\n"]
puts $target ""
puts $target [join $findings "\n"]
close $target
