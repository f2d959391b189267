# read the constraints and fail on any line that matches nothing
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "constraints: $message"
  }
  if {[regexp {WARNING} $text]} {
    error "constraints: a line of $sdc matches nothing or does nothing"
  }
}

# every endpoint timed, every register clocked
proc check_constraints {report} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  set file [open $report w]
  puts -nonewline $file $text
  close $file
  if {[string trim $text] ne ""} {
    puts [join [lrange [split $text "\n"] 0 20] "\n"]
    error "constraints leave paths untimed, see $report"
  }
}

proc report_timing_summary {report title} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set file [open $report w]
  puts $file "$title"
  puts $file [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $wns $tns $hold]
  close $file
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $title $wns $tns $hold]
  return [list $wns $tns $hold]
}

# cells by kind and flavour, without taps, and the share of the fastest flavour
proc report_cell_mix {block report title} {
  set counts [dict create L 0 R 0 SL 0]
  set cells 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  set line [format "%s: %d cells, %.1f um2, LVT %d, RVT %d, SLVT %d (%.1f%%)" $title $cells $area \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]]
  set file [open $report w]
  puts $file $line
  close $file
  puts $line
}

# hold repair may use the kit's hold delay cells, which the levels otherwise bar with the other weak
# cells: HB4xp67 gives about 2.6 times the delay of BUFx2 for 1.4 times its area, and on the slice's
# clock tree database a trial repair to 40 ps of margin added 2,825 cells with them and 4,086 without
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
proc repair_hold {margin} {
  global hold_delay_cells dont_use_cells
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $dont_use_cells
}
