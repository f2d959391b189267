# Which pins the hold buffers of a layout pad: follows every cell named hold* (as hold repair names
# them) forward through other hold cells to the pins it feeds, and back to the pin that drives it, and
# prints how many hold cells stand on each kind of path, most first.
#   LAYOUT_DB=build/pdcr_slice/6_final.odb $(ROUTER) flow/hold_sinks.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

proc kind {iterm} {
  regsub {_ASAP7_75t_[LRS]+$} [[[$iterm getInst] getMaster] getName] "" master
  return "$master/[[$iterm getMTerm] getName]"
}

proc sinks_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[string match hold* [[$load getInst] getName]]} {
        lappend found {*}[sinks_of [$load getInst]]
      } else {
        lappend found [kind $load]
      }
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      lappend found port
    }
  }
  return $found
}

proc source_of {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        if {[string match hold* [[$driver getInst] getName]]} {
          return [source_of [$driver getInst]]
        }
        return [kind $driver]
      }
    }
    foreach bterm [$net getBTerms] {
      return "port [regsub {\[.*} [$bterm getName] {}]"
    }
  }
  return "nothing"
}

set counts [dict create]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict incr counts "[join [lsort -unique [sinks_of $inst]] ,] <- [source_of $inst]"
  }
}
foreach {path count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%6d  %s" $count $path]
}
