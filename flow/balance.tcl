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
read_db $results/$::env(BALANCE_FROM).odb
set block [ord::get_db_block]
source $platform/setRC.tcl
read_tree_constraints $::env(SDC_FILE) $results/$::env(BALANCE_FROM).spef
set out $results/$::env(BALANCE_TO)
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# delay buffers and the nominal delay in ps that one adds at SS in front of a clock buffer or gate, as
# measured in the flat timing of the first balanced top (the tables alone gave 16, 20 and 26)
set delay_cells {BUFx2_ASAP7_75t_SL 13.5 BUFx2_ASAP7_75t_L 16.0 BUFx2_ASAP7_75t_R 19.0}

# the chain of delay buffers nearest the wanted delay, within the room that the latest sink leaves
proc delay_chain {wanted room} {
  global delay_cells
  set best {}
  set best_error 1e9
  set options {{}}
  for {set length 1} {$length <= 3} {incr length} {
    set longer {}
    foreach option $options {
      foreach {cell delay} $delay_cells {
        lappend longer [concat $option [list $cell]]
      }
    }
    set options $longer
    foreach option $options {
      set total 0.0
      foreach cell $option {
        set total [expr {$total + [dict get $delay_cells $cell]}]
      }
      if {$total <= $room && abs($total - $wanted) < $best_error} {
        set best $option
        set best_error [expr {abs($total - $wanted)}]
      }
    }
  }
  return $best
}

# only new and resized cells move into place, every other cell stays where it was routed; the nets
# that the edits changed lose their wires and are routed again, the rest left as they are
proc place_and_route_changes {masters} {
  global block out min_routing_layer max_routing_layer
  set held {}
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]}]
    if {$changed} {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
      foreach iterm [$inst getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
          lappend touched [$iterm getNet]
        }
      }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  fail_on "supply pins" [supply_faults $block]
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file ${out}_congestion.rpt
  detailed_route -output_drc ${out}_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  set violations 0
  if {[file exists ${out}_drc.rpt]} {
    set file [open ${out}_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
  }
  if {$violations > 0} {
    error "detailed routing left violations, see ${out}_drc.rpt"
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $out.spef
  read_spef $out.spef
}

proc cell_masters {} {
  global block
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# the plan from the flat timing of the routed block: one line per clock buffer or gate whose branch
# arrives early, with the delay that it needs and the most that it can take
set file [open $::env(PLAN)]
set plan [split [string trim [read $file]] "\n"]
close $file

set masters [cell_masters]
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set added {}
set index 0
foreach line $plan {
  if {$line eq ""} {
    continue
  }
  lassign $line name wanted room
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock balance: no instance $name"
  }
  set master [[$inst getMaster] getName]
  set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
  set chain [delay_chain $wanted $room]
  if {[llength $chain] == 0} {
    puts [format "clock balance: %s wants %.1f ps with room for %.1f ps, no chain fits" $name $wanted $room]
    continue
  }
  lassign [$inst getLocation] x y
  foreach cell $chain {
    set buffer balance_buffer_$index
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name/$input] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $buffer -net_name balance_net_$index
    incr index
  }
  puts [format "clock balance: %s wants %.1f ps, gets %s" $name $wanted $chain]
}

# the router numbers the new buffers after the given names
foreach inst [$block getInsts] {
  if {[string match balance_buffer_* [$inst getName]] && ![dict exists $masters [$inst getName]]} {
    lappend added $inst
  }
}

place_and_route_changes $masters
set balanced [report_corner_timing ${out}_timing.rpt "$design clock balanced" $corners]

# the later branches take hold from the paths that they capture, so hold is repaired again on the
# extracted wires where any corner comes within 6 ps, in one more round of placement and routing
set hold_floor 6.0
set hold_margin 8.0
set hold_missed 0
foreach corner $corners {
  lassign [dict get $balanced $corner] - - hold -
  if {$hold < $hold_floor} {
    set hold_missed 1
  }
}
if {$hold_missed} {
  set masters [cell_masters]
  global_route -start_incremental
  repair_hold $hold_margin
  place_and_route_changes $masters
  report_corner_timing ${out}_repaired.rpt "$design clock balanced, hold repaired" $corners
}
write_db $out.odb
report_clock_tree ${out}_clock.rpt clk $corners
puts "clock balance: [llength $added] buffers added"
