source [file join [file dirname [file normalize [info script]]] checks flat_load.tcl]
source $flow/settings_pdcr_top.tcl

if {$load_misses > 0} {
  error "clock plan: parasitics missing"
}

# the top-level driver of a clock net and the top-level drivers above it, nearest first; inside a slice
# the chain climbs through its own tree to the slice's clock pin, and on through the net outside it
proc driver_pin {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1} {
    return [lindex $drivers 0]
  }
  if {[llength $drivers] > 1} {
    error "clock plan: [get_full_name $net] has [llength $drivers] drivers"
  }
  set boundary [get_pins -quiet [get_full_name $net]]
  if {$boundary ne "" && [get_property $boundary is_hierarchical]} {
    return [driver_pin [get_nets -of_objects $boundary]]
  }
  return ""
}

proc clock_input {inst} {
  set ref [get_property $inst ref_name]
  if {[string match ICG* $ref]} {
    return [get_pins [get_full_name $inst]/CLK]
  }
  if {[regexp {^(BUF|INV|HB)} $ref]} {
    return [get_pins [get_full_name $inst]/A]
  }
  error "clock plan: [get_full_name $inst] ($ref) drives a clock net"
}

set chains [dict create]
proc driver_chain {net} {
  global chains
  set name [get_full_name $net]
  if {[dict exists $chains $name]} {
    return [dict get $chains $name]
  }
  set chain {}
  set driver [driver_pin $net]
  if {$driver ne ""} {
    set inst [get_property $driver instance]
    set input [clock_input $inst]
    set above [driver_chain [get_nets -of_objects $input]]
    if {[string first / [get_full_name $inst]] < 0} {
      set chain [concat [list [get_full_name $inst]] $above]
    } else {
      set chain $above
    }
  }
  dict set chains $name $chain
  return $chain
}

# every clk sink, registers and macros, early and late at SS with the derates, no common path credited
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    lappend sinks $pin
  }
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend sinks $pin
    }
  }
}

set earliest [dict create]
set latest [dict create]
set parent [dict create]
set latest_all 0.0
set earliest_all 1e9
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set latest_all [expr {max($latest_all, $late)}]
  set earliest_all [expr {min($earliest_all, $early)}]
  set chain [driver_chain [get_nets -of_objects $pin]]
  for {set index 0} {$index < [llength $chain]} {incr index} {
    set inst [lindex $chain $index]
    if {![dict exists $earliest $inst] || $early < [dict get $earliest $inst]} {
      dict set earliest $inst $early
    }
    if {![dict exists $latest $inst] || $late > [dict get $latest $inst]} {
      dict set latest $inst $late
    }
    if {$index + 1 < [llength $chain]} {
      dict set parent $inst [lindex $chain [expr {$index + 1}]]
    } elseif {![dict exists $parent $inst]} {
      dict set parent $inst ""
    }
  }
}
set children [dict create]
dict for {inst above} $parent {
  dict lappend children $above $inst
}

# from the root down: a branch whose earliest sink lies below the band gets the delay that lifts it
# there, where its latest sink stays below the block's latest; a branch that cannot take it whole is
# left to its children. Early arrivals grow by the early derate, late ones by the late derate
set floor [expr {$latest_all - $balance_spread}]
set ceiling [expr {$latest_all - $balance_guard}]
set plan {}
proc visit {inst} {
  global earliest latest children floor ceiling plan balance_minimum
  set early [dict get $earliest $inst]
  if {$early >= $floor} {
    return
  }
  set delay [expr {($floor - $early) / 0.95}]
  if {[dict get $latest $inst] + 1.05 * $delay <= $ceiling} {
    if {$delay >= $balance_minimum} {
      set room [expr {($ceiling - [dict get $latest $inst]) / 1.05}]
      lappend plan [list $inst $delay $room $early [dict get $latest $inst]]
    }
    return
  }
  if {[dict exists $children $inst]} {
    foreach child [dict get $children $inst] {
      visit $child
    }
  }
}
foreach root [dict get $children ""] {
  visit $root
}

set file [open $::env(PLAN) w]
foreach item $plan {
  puts $file [format "%s %.1f %.1f %.1f %.1f" {*}$item]
}
close $file
puts [format "clock plan: sinks from %.1f ps early to %.1f ps late at SS, spread %.1f ps; band from %.1f ps, %d branches delayed" \
  $earliest_all $latest_all [expr {$latest_all - $earliest_all}] $floor [llength $plan]]
foreach item $plan {
  puts [format "  %s by %.1f ps, at most %.1f ps (early %.1f, late %.1f)" {*}$item]
}
