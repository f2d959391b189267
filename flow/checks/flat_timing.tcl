source [file join [file dirname [info script]] flat_load.tcl]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

set misses $load_misses
foreach {kind slack} [list setup $setup hold $hold] {
  if {abs($slack) > 1e9} {
    puts "FAIL  $title $kind: no timed path"
    incr misses
    continue
  }
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  puts [format "%s  %s %s slack %.1f ps%s" $verdict $title $kind $slack [expr {$kind eq "setup" ? [format ", TNS %.1f ps" $total] : ""}]]
  if {$slack < 0} {
    incr misses
  }
}
puts "paths in $report"
if {$misses > 0} {
  exit 1
}
