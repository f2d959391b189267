# clock pins of the SRAMs, as {instance pin net}; hardened blocks stay sinks of the tree, which
# counts their own insertion from their timing views
proc macro_clock_pins {block} {
  set found {}
  foreach inst [macro_insts $block] {
    if {[[$inst getMaster] getName] ni $::macros} {
      continue
    }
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

# a clock net and the nets above it through buffers, up to its port or gate
proc clock_ancestors {net} {
  set found [list $net]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set net [buffer_input [$driver getInst]]
    if {$net eq ""} {
      break
    }
    lappend found $net
  }
  return $found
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
# nearest registers that share its clock net and placed beside the second; a macro clock pin loads a
# net like twenty registers, and on the leaves' own level the macros came 20 to 45 ps late. A gated
# macro keeps its gate, since only registers behind the same gate qualify
proc hang_on_register_tree {block pins buffer {levels 2}} {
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
    set output [$net getFirstOutput]
    if {![dict exists $leaves $net] && $output ne "NULL"} {
      dict set leaves $net [list [$output getInst] [clock_ancestors $net]]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [lsort -unique [lmap item $pins {lindex $item 0}]] {
    set iterms {}
    foreach item $pins {
      if {[lindex $item 0] eq $inst} {
        lappend iterms [$inst findITerm [lindex $item 1]]
      }
    }
    set clock_net [lindex [lsearch -inline -index 0 $pins $inst] 2]
    set drivers {}
    dict for {net leaf} $leaves {
      lassign $leaf driver ancestors
      if {$clock_net in $ancestors} {
        lappend drivers $driver
      }
    }
    if {[llength $drivers] == 0} {
      error "no register shares the clock net of [$inst getName]"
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
    for {set level 1} {$level <= $levels} {incr level} {
      set input [buffer_input $beside]
      if {$input eq ""} {
        break
      }
      set source $input
      set upper [$input getFirstOutput]
      if {$upper eq "NULL" || $level == $levels} {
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
    puts [format "%s clocked from %s beside %s, its nearest leaf buffer on that clock %s %.1f um away" [$inst getName] \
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

# a delay cell in front of each block's clock pin, placed beside the pin on the side of the top's logic;
# the tree builder balances a block's pin by its early insertion, which leaves the block's registers early
proc delay_block_clocks {block instances cell} {
  set dbu [$block getDbUnitsPerMicron]
  foreach name $instances {
    set iterm [[$block findInst $name] findITerm clk]
    lassign [pin_location $iterm] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name/clk] \
      -location [list [expr {$x / double($dbu) - 2.0}] [expr {$y / double($dbu)}]] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock
    puts "$name clocked through a $cell beside its clock pin"
  }
}
