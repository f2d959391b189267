set flow [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
source $flow/platform.tcl
source $flow/settings_${design}.tcl
source $flow/checks.tcl
source $flow/scan.tcl
source $flow/timing.tcl
source $flow/corners.tcl
source $flow/clock_tree.tcl
source $flow/spares.tcl
source $flow/hooks.tcl
source $flow/eco_patch.tcl
source $flow/metal_eco_rules.tcl
set results $::env(RESULTS_DIR)
file mkdir $results

# stepping B's routed top, which already holds stepping B's slices
set corners {slow fast}
read_corner_views $corners
read_db $::env(START_DB)
set block [ord::get_db_block]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_tree_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells
layout_hook_settings
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# the registers whose reset value stepping C's netlist changes
expr {srand($eco_seed)}
eco_read_block old $block
eco_read_netlist new $::env(NETLIST)
lassign [eco_compare new old] new_points old_points changed added removed
set report [open $results/6_eco.rpt w]
puts $report "$design: [llength $changed] endpoints changed, [llength $added] added, [llength $removed] removed"
set changes [metal_reset_changes $new_points $old_points $changed $added $removed $report]

# spare gates and reset nets, then the rewiring between the start and the end of an incremental route;
# the fill stays where it is, since no cell is placed or moved
set start_cells [logic_cell_count $block]
set start_places [eco_places]
global_route -start_incremental
set used [metal_rewire $block $changes $report]
check_placement -verbose
eco_verify $report

lassign [eco_moved $start_places] moved gone
set figures [format "cells %d at the start, %d now: %d added, %d removed, %d moved, %d spares used" \
  $start_cells [logic_cell_count $block] [llength $eco_cells] [llength $gone] [llength $moved] [llength $used]]
puts $report $figures
puts $figures
if {[llength $eco_cells] + [llength $gone] + [llength $moved] > 0} {
  close $report
  error "a metal-only change adds, removes or moves no cell"
}

# routes of the nets whose pins changed
set cleared [eco_clear_wires]
puts $report "nets rerouted: [llength [lsort -unique $eco_nets]], wires cleared on $cleared"
foreach name [lsort -unique $eco_nets] {
  puts $report "net rerouted $name"
}
close $report
global_route -end_incremental -congestion_report_file $results/6_eco_congestion.rpt
global_connect
fail_on "supply pins" [supply_faults $block]
detailed_route -output_drc $results/6_eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set violations [eco_violations $results/6_eco_drc.rpt]
report_cell_mix $block $results/6_final_cells.rpt "$design stepping C final"
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/6_final.v

# final timing from extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_tree_constraints $::env(SDC_FILE) $results/6_final.spef
write_sdc $results/6_final.sdc
check_constraints $results/6_final_unconstrained.rpt
set final [report_corner_timing $results/6_final_timing.rpt "$design stepping C final" $corners]
metal_report_paths $changes $results/6_eco_paths.rpt $corners
report_clock_tree $results/6_final_clock.rpt clk $corners
if {$violations > 0} {
  error "detailed routing left violations, see $results/6_eco_drc.rpt"
}
foreach corner $corners {
  lassign [dict get $final $corner] setup - hold -
  if {$setup < 0 || $hold < 0} {
    error [format "%s misses timing at the %s corner: setup %.1f ps, hold %.1f ps, see %s" $design $corner $setup \
      $hold $results/6_final_timing.rpt]
  }
}
