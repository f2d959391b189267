# A metal-only change of reset values: each changed register keeps its flop, and its D input takes the
# old next-state value with the reset folded in again, from two spare gates of one cluster. The old
# value d and the reset r (high while core_rst_n is low) give d | r for a reset value that goes from
# 0 to 1, as INV(NOR2(d, r)), and d & !r for one that goes from 1 to 0, as INV(NAND2(d, !r)).

set metal_spare_reach 60.0
set metal_reset_register core_rst_n

# the reset value that synthesis writes into a flop's name, such as _SDFFE_PP1P_ for 1
proc metal_reset_value {name} {
  if {![regexp {\$_SDFF[CE]?_[PN][PN]([01])[PN]?_$} [eco_plain $name] - value]} {
    return ""
  }
  return $value
}

# the changed registers with their old and new reset values; any other change fails, since spare
# gates are kept for it and this stage makes no other kind
proc metal_reset_changes {new_points old_points changed added removed report} {
  set changes {}
  set faults {}
  foreach key [concat $added $removed] {
    lappend faults "$key is added or removed"
  }
  foreach key $changed {
    if {![regexp {^register:(.*)/D$} $key - register]} {
      lappend faults "$key is no register input"
      continue
    }
    set old_name [lindex [dict get $old_points $key] 1]
    set new_name [lindex [dict get $new_points $key] 1]
    set old_value [metal_reset_value $old_name]
    set new_value [metal_reset_value $new_name]
    if {$old_value eq "" || $new_value eq "" || $old_value == $new_value} {
      lappend faults "$key changes more than its reset value ($old_name, $new_name)"
      continue
    }
    lappend changes [list $old_name $old_value $new_value]
    puts $report "changed $key"
    puts $report "register $register: reset value $old_value becomes $new_value"
  }
  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts $report "not a reset value change: $fault"
    }
    close $report
    error "the new netlist changes more than reset values: [join $faults {; }]"
  }
  if {[llength $changes] == 0} {
    close $report
    error "the new netlist changes no reset value"
  }
  return $changes
}

# nets of the reset tree with their polarity, 1 where the net is high in reset: the output of the
# core_rst_n flop and every buffer and inverter behind it
proc metal_reset_nets {block} {
  global metal_reset_register
  set source ""
  foreach inst [$block getInsts] {
    if {[eco_register_key [$inst getName]] eq $metal_reset_register} {
      set source $inst
    }
  }
  if {$source eq ""} {
    error "no register $metal_reset_register"
  }
  set nets {}
  set queue {}
  foreach {pin polarity} {QN 1 Q 0} {
    set iterm [$source findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend queue [list [$iterm getNet] $polarity]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net polarity
    lappend nets [list $net $polarity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set family [eco_family [[$inst getMaster] getName]]
      if {$family ni {INV BUF} || [string match spare_* [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$family eq "INV" ? 1 - $polarity : $polarity}]]
        }
      }
    }
  }
  return $nets
}

# free spare gates by cluster: each cluster's gates are named spare_CLUSTER_GATE
proc metal_free_clusters {} {
  set clusters [dict create]
  foreach spare [eco_free_spares] {
    if {![regexp {^spare_([0-9]+)_[0-9]+$} [$spare getName] - cluster]} {
      continue
    }
    dict lappend clusters $cluster $spare
  }
  return $clusters
}

proc metal_distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc metal_first_of {spares family} {
  foreach spare $spares {
    if {[eco_family [[$spare getMaster] getName]] eq $family} {
      return $spare
    }
  }
  return ""
}

# the nearest cluster with an inverter and a gate of the family free, as {distance inverter gate}
proc metal_pick_cluster {clusters family place} {
  set best {}
  dict for {cluster spares} $clusters {
    set inverter [metal_first_of $spares INV]
    set gate [metal_first_of $spares $family]
    if {$inverter eq "" || $gate eq ""} {
      continue
    }
    set distance [metal_distance [eco_inst_xy $gate] $place]
    if {[llength $best] == 0 || $distance < [lindex $best 0]} {
      set best [list $distance $inverter $gate]
    }
  }
  return $best
}

# the spare's inputs leave its cluster's tie cell
proc metal_free_inputs {spare} {
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $held
      eco_touch $net
    }
  }
}

# the nets of a D input's cone, a few cells deep, up to the registers
proc metal_cone_nets {net depth} {
  set cone [dict create [$net getName] 1]
  set front [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach current $front {
      set driver [$current getFirstOutput]
      if {$driver eq "NULL" || [eco_kind [[[$driver getInst] getMaster] getName]] ne "logic"} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && ![dict exists $cone [$input getName]]} {
          dict set cone [$input getName] 1
          lappend next $input
        }
      }
    }
    set front $next
  }
  return $cone
}

# the reset net of the wanted polarity whose driver lies nearest the place, taken from the nets that
# already feed the D input's cone where any has that polarity, so that no other branch of the reset tree
# gets a load
proc metal_reset_net {reset_nets polarity place cone} {
  set candidates {}
  foreach item $reset_nets {
    lassign $item net net_polarity
    if {$net_polarity == $polarity && [dict exists $cone [$net getName]]} {
      lappend candidates $item
    }
  }
  if {[llength $candidates] > 0} {
    set reset_nets $candidates
  }
  set best ""
  set best_distance ""
  foreach item $reset_nets {
    lassign $item net net_polarity
    if {$net_polarity != $polarity} {
      continue
    }
    set xy [eco_driver_xy $net]
    set distance [expr {[llength $xy] == 2 && [llength $place] == 2 ? [metal_distance $xy $place] : 0}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# the rewiring of every change; a level without spare gates (a netlist that is not placed) gets new
# cells of the spares' masters instead. Returns the spare gates used.
proc metal_rewire {block changes report} {
  global metal_spare_reach spare_flavour
  set dbu [$block getDbUnitsPerMicron]
  set placed [expr {[llength [spare_insts $block]] > 0}]
  set clusters [metal_free_clusters]
  set reset_nets [metal_reset_nets $block]
  puts $report "reset tree: [llength $reset_nets] nets"
  set used {}
  foreach change [lsort -index 0 $changes] {
    lassign $change name old_value new_value
    set flop [$block findInst $name]
    set d [[$flop findITerm D] getNet]
    if {$new_value == 1} {
      set family NOR2
      set polarity 1
    } else {
      set family NAND2
      set polarity 0
    }

    if {$placed} {
      set place [eco_inst_xy $flop]
      set pick [metal_pick_cluster $clusters $family $place]
      if {[llength $pick] == 0 || [lindex $pick 0] > $metal_spare_reach * $dbu} {
        set reach [expr {[llength $pick] == 0 ? "none free" : [format "%.1f um" [expr {[lindex $pick 0] / double($dbu)}]]}]
        puts $report "no cluster within $metal_spare_reach um has a free INV and $family for $name (nearest: $reach)"
        close $report
        error "the spare gates within $metal_spare_reach um cannot make the change of $name (nearest: $reach)"
      }
      lassign $pick distance inverter gate
      foreach spare [list $inverter $gate] {
        regexp {^spare_([0-9]+)_} [$spare getName] - cluster
        dict set clusters $cluster [lsearch -all -inline -not -exact [dict get $clusters $cluster] $spare]
        metal_free_inputs $spare
        set far [expr {[metal_distance [eco_inst_xy $spare] $place] / double($dbu)}]
        puts $report [format "spare %s (%s) for %s, %.1f um from it" [$spare getName] [[$spare getMaster] getName] $name $far]
        lappend used [$spare getName]
      }
      set reset [metal_reset_net $reset_nets $polarity [eco_inst_xy $gate] [metal_cone_nets $d 4]]
    } else {
      set inverter [eco_new_cell INVx1_ASAP7_75t_$spare_flavour]
      set gate [eco_new_cell ${family}x1_ASAP7_75t_$spare_flavour]
      set reset [metal_reset_net $reset_nets $polarity {} [metal_cone_nets $d 4]]
    }
    if {$reset eq ""} {
      close $report
      error "the reset tree has no net of polarity $polarity for $name"
    }

    eco_connect $gate A $d
    eco_connect $gate B $reset
    set between [eco_new_net]
    eco_connect $gate Y $between
    eco_connect $inverter A $between
    set out [eco_new_net]
    eco_connect $inverter Y $out
    eco_connect $flop D $out
    set source [expr {[dict exists [metal_cone_nets $d 4] [$reset getName]] ? "from the D cone" : "nearest the gate"}]
    puts $report [format "%s: D = INV(%s(%s, %s)), reset net %s" $name $family [$d getName] [$reset getName] $source]
  }
  return $used
}

# the worst setup and hold path into each changed register at each corner
proc metal_report_paths {changes report corners} {
  set file [open $report w]
  foreach change $changes {
    set name [eco_plain [lindex $change 0]]
    set pattern [string map {[ \\[ ] \\]} $name]/D
    set pins [get_pins $pattern]
    if {[llength $pins] != 1} {
      close $file
      error "no single D pin of $name for the path report"
    }
    foreach corner $corners {
      foreach side {max min} {
        set path [lindex [find_timing_paths -to $pins -path_delay $side -scenes $corner] 0]
        if {$path eq ""} {
          close $file
          error "no $side path into $name at the $corner corner"
        }
        puts $file [format "%s %s %s: slack %.1f ps" $name $corner $side [sta::time_sta_ui [$path slack]]]
      }
    }
  }
  close $file
  foreach corner $corners {
    foreach change $changes {
      set name [eco_plain [lindex $change 0]]
      report_checks -to [get_pins [string map {[ \\[ ] \\]} $name]/D] -scenes $corner -path_delay max -digits 1 >> $report
    }
  }
}
