set corner_kits {slow SS typical TT fast FF}

# cells and macros of several corners in one session, each corner with its own copy of the macros'
# typical view; a level with a placed block reads that block's view of the same corner
proc read_corner_views {corners} {
  global platform flavours macros corner_kits
  define_corners {*}$corners
  foreach corner $corners {
    set kit [dict get $corner_kits $corner]
    foreach flavour $flavours {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${kit}_nldm_2*.lib*]] 0]
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
    if {[info exists ::block_timing_views]} {
      read_liberty -corner $corner $::env(SLICE_LIB_[string toupper $corner])
    }
  }
}

proc scene_slack {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc scene_tns {corner side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}

# setup and hold of every corner in one line each, with the worst paths in the report
proc report_corner_timing {report title corners} {
  set file [open $report w]
  puts $file $title
  set figures {}
  foreach corner $corners {
    set line [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $title $corner \
      [scene_slack $corner max] [scene_tns $corner max] [scene_slack $corner min] [scene_tns $corner min]]
    puts $file $line
    puts $line
    dict set figures $corner [list [scene_slack $corner max] [scene_tns $corner max] [scene_slack $corner min] [scene_tns $corner min]]
  }
  close $file
  foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  return $figures
}
