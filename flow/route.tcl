set flow [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
source $flow/platform.tcl
source $flow/settings_${design}.tcl
source $flow/checks.tcl
source $flow/scan.tcl
source $flow/timing.tcl
source $flow/corners.tcl
source $flow/clock_tree.tcl
source $flow/hooks.tcl
set results $::env(RESULTS_DIR)

set corners {slow fast}
read_corner_views $corners
read_db $results/4_cts.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists estimates_from_extraction] && $estimates_from_extraction} {
  layout_hook_extraction_estimates
}
read_tree_constraints $::env(SDC_FILE)
# sign-off's extraction reads long nets' edges up to 12% slower than this stage's, so a stepping may repair
# to a lower slew limit than the libraries' (ps)
if {[info exists repair_max_slew]} {
  set_max_transition $repair_max_slew [current_design]
}
set_dont_use $dont_use_cells
layout_hook_settings

# repair on global routes may swap threshold voltages again, which the clock tree stage may have held
set_opt_config -keep_sizing_vt 0

# signals up to the level's top layer, clock trunks on M4 and above as the tree's estimate assumed
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# congested places and routing violations, one marker each in the router's reports
proc marker_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [llength [regexp -all -inline -line {^violation type} [read $file]]]
  close $file
  return $count
}

# global route, judged before any detailed routing
file delete $results/5_route_congestion.rpt
global_route -allow_congestion -congestion_report_file $results/5_route_congestion.rpt
set overflow [marker_count $results/5_route_congestion.rpt]
puts "$design global route: congested places $overflow"
if {$overflow > 0} {
  error "global route overflows, see $results/5_route_congestion.rpt"
}
estimate_parasitics -global_routing

# the tree evened out again on the global routes, whose wires spread the registers' arrivals
report_clock_tree $results/5_route_clock_global.rpt clk $corners
layout_hook_even_clock_tree $skew_budget
estimate_parasitics -global_routing
report_clock_tree $results/5_route_clock_evened.rpt clk $corners
set global [report_corner_timing $results/5_route_global.rpt "$design global route" $corners]

# repair on the global routes where any corner misses setup or comes near a hold miss, with the
# routes of the changed nets redone; detailed routing took about 5 ps of hold from this estimate. A scan
# path between neighbouring flops has 14 to 18 ps of hold here, so a floor of 15 ps put a buffer on
# most of them (1,100 in a slice); 11 ps leaves them be
set hold_floor 11.0
set setup_missed 0
set hold_missed 0
foreach corner $corners {
  lassign [dict get $global $corner] setup - hold -
  if {$setup < 0} {
    set setup_missed 1
  }
  if {$hold < $hold_floor} {
    set hold_missed 1
  }
}
if {$setup_missed || $hold_missed || [info exists slew_margin_after_hold]} {
  global_route -start_incremental
  repair_design
  # setup only where it is missed, and on the failing paths alone: a repair of every cell for slack and
  # area swapped 16,461 of the top's cells to other threshold voltages and took its SLVT share to 36%
  if {$setup_missed} {
    layout_hook_repair_failing_setup 5
  }
  repair_hold [expr {$hold_floor + 2}]
  # a hold cell or a small driver on a long wire can leave a slow edge that extraction reads slower still,
  # so slew is repaired once more with a margin, whether or not the routes missed timing
  if {[info exists slew_margin_after_hold]} {
    # the scan enable's tree is constant in the mode timed here and switches in shift, where sign-off
    # holds its slew to the same limit
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $slew_margin_after_hold
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $results/5_route_congestion.rpt
  set overflow [marker_count $results/5_route_congestion.rpt]
  if {$overflow > 0} {
    error "global route overflows after repair, see $results/5_route_congestion.rpt"
  }
  estimate_parasitics -global_routing
  set global [report_corner_timing $results/5_route_repaired.rpt "$design global route, repaired" $corners]
}

# detailed routing only from a route that nearly meets setup; it usually gains some
set setup_floor -10.0
lassign [dict get $global slow] setup
if {$setup < $setup_floor} {
  error [format "setup WNS %.1f ps at global route is below %.1f ps, detailed routing not started" $setup $setup_floor]
}
global_connect
fail_on "supply pins" [supply_faults $block]
detailed_route -output_drc $results/5_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set violations [marker_count $results/5_route_drc.rpt]
if {[info exists routed_slew_margin]} {
  layout_hook_repair_routed_limits $routed_slew_margin
  drt::check_drc -output_file $results/5_route_drc.rpt
  set violations [marker_count $results/5_route_drc.rpt]
}
write_db $results/5_route.odb

# routed timing from extracted wires, after the database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
report_corner_timing $results/5_route_timing.rpt "$design routed" $corners
if {$violations > 0} {
  error "detailed routing left violations, see $results/5_route_drc.rpt"
}
