source [file join [file dirname [info script]] flat_load.tcl]
set limit_insertion 595.0
set limit_skew 100.0

if {!$::clock_tree_built} {
  puts "FAIL  $title: clocks are ideal, so insertion and skew wait for the clock tree"
  exit 1
}

# insertion at every sink of the core clock, registers and macros, late and early; clock gates are part of the tree
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set sinks [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
set sinks [dict values $sinks]
if {[llength $sinks] == 0} {
  puts "FAIL  $title: no register on clk"
  exit 1
}
set latest 0.0
set earliest 1e9
set latest_pin ""
set earliest_pin ""
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    puts "FAIL  $title: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  if {$late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
  if {$early < $earliest} {
    set earliest $early
    set earliest_pin [get_full_name $pin]
  }
}

# the spread over every sink, early against late with no common path credited: the chip aligns the
# block's clock pin to one insertion figure, so a port register anywhere in the block counts against it
set spread [expr {$latest - $earliest}]

# skew between registers that exchange data, with the common clock path credited and without the uncertainty;
# the gates' own checks are taken out here, so that no gate counts as a sink
set_clock_uncertainty 0 [all_clocks]
if {[llength $gates] > 0} {
  set_disable_timing -from CLK -to ENA [get_lib_cells */ICG*]
  set_disable_timing -from CLK -to SE [get_lib_cells */ICG*]
}
set skew [sta::worst_clock_skew max]

set misses $load_misses
set verdict [expr {$latest <= $limit_insertion ? "PASS" : "FAIL"}]
puts [format "%s  %s clk insertion %.1f ps at %s, at most %.0f ps (earliest sink %.1f ps, %d sinks)" \
  $verdict $title $latest $latest_pin $limit_insertion $earliest [llength $sinks]]
if {$verdict eq "FAIL"} {
  incr misses
}
set verdict [expr {$spread <= $limit_skew ? "PASS" : "FAIL"}]
puts [format "%s  %s clk spread %.1f ps over all %d sinks, %.1f ps early at %s to %.1f ps late at %s, no common path credited, at most %.0f ps" \
  $verdict $title $spread [llength $sinks] $earliest $earliest_pin $latest $latest_pin $limit_skew]
if {$verdict eq "FAIL"} {
  incr misses
}
set verdict [expr {$skew <= $limit_skew ? "PASS" : "FAIL"}]
puts [format "%s  %s clk skew %.1f ps between registers that exchange data, common path credited, at most %.0f ps" $verdict $title $skew $limit_skew]
if {$verdict eq "FAIL"} {
  incr misses
}
report_clock_skew -clock clk -digits 1 > $::env(REPORT)
report_clock_latency -clock clk -digits 1 >> $::env(REPORT)
if {$misses > 0} {
  exit 1
}
