proc macro_insts {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc find_macro {block pattern} {
  set found {}
  foreach inst [macro_insts $block] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# placed, fixed, inside the core, on the manufacturing grid, and clear of each other
proc macro_faults {block} {
  set faults {}
  set core [$block getCoreArea]
  set grid [[[$block getDataBase] getTech] getManufacturingGrid]
  set macros [macro_insts $block]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other getName] > $name && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
          && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  return $faults
}

# every supply pin of every instance on a supply net of its own kind
proc supply_faults {block} {
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  return $faults
}

proc fail_on {title faults} {
  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
    error "$title: [llength $faults] faults"
  }
  puts "$title: clean"
}
