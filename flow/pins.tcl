proc bus_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name -1]
}

# ports in the order of the patterns, bus bits from 0 up
proc ports_matching {block patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL"} {
        continue
      }
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $ports $name] < 0} {
        lappend matched [concat [bus_key $name] [list $name]]
      }
    }
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    foreach item [lsort -integer -index 1 [lsort -index 0 $matched]] {
      lappend ports [lindex $item 2]
    }
  }
  return $ports
}

# one slot a port, an empty group keeps one free slot; layers alternate, and a slot under a
# strap of one layer takes the other
proc place_edge_pins {block edge groups layers from to {straps {}}} {
  set slots {}
  foreach group $groups {
    if {[llength $group] == 0} {
      lappend slots ""
    } else {
      lappend slots {*}[ports_matching $block $group]
    }
  }
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {($to - $from) / [llength $slots]}]
  set index 0
  foreach name $slots {
    set position [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    foreach {strap_layer low high} $straps {
      if {$strap_layer eq $layer && $position > $low && $position < $high} {
        set layer [lindex $layers [expr {($index + 1) % [llength $layers]}]]
      }
    }
    incr index
    if {$name eq ""} {
      continue
    }
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
  return [llength $slots]
}

# bands that a set of straps covers, as {layer low high} in microns, with a clearance on each side
proc strap_bands {layer strap first last} {
  set bands {}
  set width [dict get $strap -width]
  set spacing [dict get $strap -spacing]
  set margin [expr {$spacing + 0.1}]
  for {set start [expr {$first + [dict get $strap -offset]}]} {$start < $last} {set start [expr {$start + [dict get $strap -pitch]}]} {
    lappend bands $layer [expr {$start - $margin}] [expr {$start + 2 * $width + $spacing + $margin}]
  }
  return $bands
}

proc check_all_pins_placed {block} {
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "ports without a pin: [join $missing {, }]"
  }
}
