set flow [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
source $flow/platform.tcl
source $flow/settings_${design}.tcl
source $flow/checks.tcl
source $flow/scan.tcl
source $flow/timing.tcl
source $flow/spares.tcl
source $flow/hooks.tcl
set results $::env(RESULTS_DIR)

read_timing_views
if {[info exists block_timing_views]} {
  foreach view $block_timing_views {
    read_liberty $view
  }
}
read_db $results/2_floorplan.odb
set block [ord::get_db_block]
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
layout_hook_settings
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# first placement
global_placement -timing_driven -skip_io -density $place_density

# scan chains by location, one clock to a chain
set domains [scan_flops_by_clock $block]
set pairs [synchronizer_pairs $block $synchronizer_stages]
set port $scan_first_port
set chain_ports {}
dict for {clock count} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "no scan flops on clock $clock"
  }
  foreach chain [scan_order [dict get $domains $clock] $count [expr {round($scan_band * [$block getDbUnitsPerMicron])}] $pairs] {
    set chain [end_on_reset $chain $reset_registers $pairs]
    scan_stitch $block "scan_in\[$port\]" "scan_out\[$port\]" $chain
    lappend chain_ports "scan_in\[$port\]" "scan_out\[$port\]"
    incr port
  }
  dict unset domains $clock
}
if {[dict size $domains] > 0} {
  error "scan flops on clocks without chains: [dict keys $domains]"
}
report_scan_chains $block $chain_ports

# spare gates for later metal changes, about 1% of the level's cells
add_spare_gates $block $spare_share $spare_halo

# buffering and setup repair on placed wires, then legal rows
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
fail_on "macro placement" [macro_faults $block]
global_connect
fail_on "supply pins" [supply_faults $block]
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# placed timing at the slow corner
estimate_parasitics -placement
check_constraints $results/3_place_unconstrained.rpt
report_timing_summary $results/3_place_timing.rpt "$design placed"
report_cell_mix $block $results/3_place_cells.rpt "$design placed"

write_db $results/3_place.odb
write_def $results/3_place.def

# routability by a trial global route, which the database does not keep
file delete $results/3_place_congestion.rpt
global_route -allow_congestion -congestion_report_file $results/3_place_congestion.rpt
set overflow 0
if {[file exists $results/3_place_congestion.rpt]} {
  set file [open $results/3_place_congestion.rpt]
  set overflow [llength [regexp -all -inline -line {^violation type} [read $file]]]
  close $file
}
puts "$design placed: congested places $overflow"
