set flow [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
source $flow/platform.tcl
source $flow/settings_${design}.tcl
source $flow/checks.tcl
source $flow/scan.tcl
source $flow/timing.tcl
source $flow/corners.tcl
source $flow/clock_tree.tcl
set results $::env(RESULTS_DIR)

set corners {slow fast}
read_corner_views $corners
read_db $results/$::env(TRIM_FROM).odb
set block [ord::get_db_block]
source $platform/setRC.tcl
read_tree_constraints $::env(SDC_FILE) $results/$::env(TRIM_FROM).spef
set out $results/$::env(TRIM_TO)

# the slices' own trees spread over about 86 ps from their SRAM clocks to their last flops, so the four
# slice clock pins must arrive within a few ps of each other for the block to stay within 100 ps. The delay
# cell at each pin takes the flavour, of three with one footprint, that brings the pins' early arrivals at
# SS closest together; the routes stay as they are
set flavours {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

proc pin_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):} $text -> early]} {
    error "clock trim: no arrival at $pin"
  }
  return $early
}

proc delay_cell {slice} {
  global block
  set drivers [get_pins -of_objects [get_nets -of_objects [get_pins $slice/clk]] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "clock trim: $slice/clk has [llength $drivers] drivers"
  }
  set inst [$block findInst [get_full_name [get_property [lindex $drivers 0] instance]]]
  if {![string match BUFx2_ASAP7_75t_* [[$inst getMaster] getName]]} {
    error "clock trim: $slice/clk is driven by [[$inst getMaster] getName], not a delay cell"
  }
  return $inst
}

proc use_master {inst name} {
  if {[[$inst getMaster] getName] ne $name} {
    $inst swapMaster [[ord::get_db] findMaster $name]
  }
}

# each pin's arrival with each flavour, the others as routed
set cells [dict create]
set arrivals [dict create]
foreach slice $slices {
  set inst [delay_cell $slice]
  set routed [[$inst getMaster] getName]
  dict set cells $slice [list $inst $routed]
  foreach flavour $flavours {
    use_master $inst $flavour
    dict set arrivals $slice $flavour [pin_arrival $slice/clk]
  }
  use_master $inst $routed
  puts [format "clock trim: %s/clk %s" $slice [join [lmap flavour $flavours {format "%s %.1f" $flavour [dict get $arrivals $slice $flavour]}] ", "]]
}

# every combination, the least range of the four arrivals first, then the fewest changed cells
set best {}
set best_range 1e9
set best_changes 0
set choices {{}}
foreach slice $slices {
  set longer {}
  foreach choice $choices {
    foreach flavour $flavours {
      lappend longer [concat $choice [list $flavour]]
    }
  }
  set choices $longer
}
foreach choice $choices {
  set times {}
  set changes 0
  foreach slice $slices flavour $choice {
    lappend times [dict get $arrivals $slice $flavour]
    if {$flavour ne [lindex [dict get $cells $slice] 1]} {
      incr changes
    }
  }
  set range [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  if {$range < $best_range - 0.05 || (abs($range - $best_range) <= 0.05 && $changes < $best_changes)} {
    set best $choice
    set best_range $range
    set best_changes $changes
  }
}

set before [lmap slice $slices {pin_arrival $slice/clk}]
foreach slice $slices flavour $best {
  use_master [lindex [dict get $cells $slice] 0] $flavour
}
set after [lmap slice $slices {pin_arrival $slice/clk}]
puts [format "clock trim: pins from %.1f to %.1f ps early at SS, now %.1f to %.1f ps with %s" \
  [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] [tcl::mathfunc::min {*}$after] \
  [tcl::mathfunc::max {*}$after] [join $best " "]]

report_corner_timing ${out}_timing.rpt "$design clock pins trimmed" $corners
write_db $out.odb
file copy -force $results/$::env(TRIM_FROM).spef $out.spef
report_clock_tree ${out}_clock.rpt clk $corners
