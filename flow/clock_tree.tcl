# clock pins of macros, as {instance pin net}
proc macro_clock_pins {block} {
  set found {}
  foreach inst [macro_insts $block] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[sta::is_clock $pin]} {
        lappend found [list $inst [[$iterm getMTerm] getName] $net]
      }
    }
  }
  return $found
}

proc disconnect_pins {pins} {
  foreach item $pins {
    lassign $item inst pin net
    [$inst findITerm $pin] disconnect
  }
}

# a clock net that reaches its port through buffers and inverters alone
proc ungated_clock_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [lindex $inputs 0]
  }
  return 0
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# the input net of a buffer, or nothing for any other cell, which might invert the clock
proc buffer_input {inst} {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# hang each macro on the register tree by a buffer of its own, driven from two buffers above the
# nearest registers that the clock reaches ungated and placed beside the second; a macro clock pin
# loads a net like twenty registers, and on the leaves' own level the macros came 20 to 45 ps late
proc hang_on_register_tree {block pins buffer} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![is_flop [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    if {![dict exists $leaves $net]} {
      dict set leaves $net [ungated_clock_net $net]
    }
  }
  set drivers {}
  dict for {net ungated} $leaves {
    set output [$net getFirstOutput]
    if {$ungated && $output ne "NULL"} {
      lappend drivers [$output getInst]
    }
  }
  if {[llength $drivers] == 0} {
    error "no register is clocked ungated"
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [lsort -unique [lmap item $pins {lindex $item 0}]] {
    set iterms {}
    foreach item $pins {
      if {[lindex $item 0] eq $inst} {
        lappend iterms [$inst findITerm [lindex $item 1]]
      }
    }
    lassign [pin_location [lindex $iterms 0]] x y
    set best ""
    foreach candidate $drivers {
      lassign [$candidate getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set leaf $candidate
      }
    }

    # climb through buffers only, so that the macro sees the registers' edge
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getNet]
      }
    }
    set beside $leaf
    foreach level {1 2} {
      set input [buffer_input $beside]
      if {$input eq ""} {
        break
      }
      set source $input
      set upper [$input getFirstOutput]
      if {$upper eq "NULL" || $level == 2} {
        break
      }
      set beside [$upper getInst]
    }
    foreach iterm $iterms {
      $iterm connect $source
    }
    set name [string map {. _} [$inst getName]]_clock
    set load_pins [lmap iterm $iterms {get_pins "[$inst getName]/[[$iterm getMTerm] getName]"}]
    lassign [$beside getLocation] bx by
    insert_buffer -buffer_cell $buffer -load_pins $load_pins -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] \
      -buffer_name ${name}_buffer -net_name $name
    puts [format "%s clocked from %s beside %s, its nearest ungated leaf buffer %s %.1f um away" [$inst getName] \
      [$source getName] [$beside getName] [$leaf getName] [expr {$best / double($dbu)}]]
  }
}

# midway between the early and the late arrival of the rising edge at each register, which is close
# to the nominal arrival since the derates are even
proc register_arrivals {clock corner} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![is_flop [get_property [$pin instance] ref_name]]} {
      continue
    }
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

# insertion and global skew of the registers, and the timer's skew between registers that share a
# path, at every corner
proc report_clock_tree {report clock corners} {
  set file [open $report w]
  set figures {}
  foreach corner $corners {
    set arrivals [register_arrivals $clock $corner]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set line [format "%s %s: %d registers, mean insertion %.1f ps, from %.1f to %.1f ps, skew %.1f ps" $clock $corner \
      [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $skew]
    puts $line
    puts $file $line
    dict set figures $corner [list $mean $skew]
  }
  foreach corner $corners {
    sta::redirect_string_begin
    report_clock_skew -clocks $clock -scenes $corner -digits 1
    report_clock_latency -clocks $clock -scenes $corner -digits 1
    puts $file "\n$corner\n[sta::redirect_string_end]"
  }
  close $file
  return $figures
}

# the constraints of a built tree: read with ideal clocks first, which builds the timing graph, and
# again with the tree and the wires, since the port delays then follow its mean arrival
proc read_tree_constraints {sdc {spef ""}} {
  read_constraints $sdc
  estimate_parasitics -placement
  if {$spef ne ""} {
    read_spef $spef
  }
  set ::clock_tree_built 1
  read_constraints $sdc
}
