# the column of slices, its channels, the spine and the strip
set boxes {}
foreach name $slices {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    judge 0 "slice $name missing"
    continue
  }
  lappend boxes [$inst getBBox]
}
set first [lindex $boxes 0]
set column 1
foreach box $boxes {
  if {[$box xMin] != [$first xMin]} {
    set column 0
  }
}
judge $column "slices in one column"
foreach below [lrange $boxes 0 end-1] above [lrange $boxes 1 end] name [lrange $slices 1 end] {
  set gap [um [expr {[$above yMin] - [$below yMax]}]]
  judge [expr {$gap > 0 && $gap <= 12.0}] [format "channel below %s %.2f um, at most 12" $name $gap]
}
set spine [um [expr {[$first xMin] - [$core xMin]}]]
set strip [um [expr {[$core xMax] - [$first xMax]}]]
judge [expr {$spine >= $spine_width - 0.06}] [format "spine %.2f um, at least %.0f" $spine $spine_width]
judge [expr {$strip >= 16.0}] [format "strip east of the slices %.2f um, at least 16" $strip]

# each slot of samples and symbols beside its slice, clock and reset at the west middle
foreach name $slices box $boxes index {0 1 2 3} {
  set beside 1
  foreach {base width} {samp_data 56 sym_data 28} {
    for {set bit 0} {$bit < $width} {incr bit} {
      set bterm [$block findBTerm "$base\[[expr {$width * $index + $bit}]\]"]
      set y [pin_y $bterm]
      if {$y < [$box yMin] || $y > [$box yMax]} {
        set beside 0
      }
    }
  }
  judge $beside "sample and symbol slot $index beside $name"
}
set middle [expr {([[lindex $boxes 1] yMax] + [[lindex $boxes 2] yMin]) / 2}]
foreach name {clk rst_n} {
  set y [pin_y [$block findBTerm $name]]
  judge [expr {abs($y - $middle) <= 6 * $dbu}] [format "%s at %.2f um, the middle at %.2f um" $name [um $y] [um $middle]]
}

# shared units where the data flow puts them, judged by their registers: the tap engine and phase
# combiner beside the middle slices, the seed engine and register port at the south end
proc unit_centre {block prefix} {
  set count 0
  set sum 0.0
  foreach inst [$block getInsts] {
    if {[string match $prefix [$inst getName]] && [is_flop [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set sum [expr {$sum + $y}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : -1}]
}
set low [[lindex $boxes 1] yMin]
set high [[lindex $boxes 2] yMax]
foreach prefix {u_taps.* u_phase.*} {
  set y [unit_centre $block $prefix]
  judge [expr {$y >= $low && $y <= $high}] [format "%s registers centred at %.1f um, beside slices 1 and 2 (%.1f to %.1f um)" $prefix [um $y] [um $low] [um $high]]
}
set south [expr {([[lindex $boxes 1] yMin] + [[lindex $boxes 1] yMax]) / 2}]
foreach prefix {u_stokes.* u_regs.u_port.*} {
  set y [unit_centre $block $prefix]
  judge [expr {$y >= 0 && $y <= $south}] [format "%s registers centred at %.1f um, south of %.1f um" $prefix [um $y] [um $south]]
}
