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
source $flow/eco_${design}.tcl
set results $::env(RESULTS_DIR)
file mkdir $results

# stepping A's routed level, with stepping B's blocks where the level has any
set corners {slow fast}
read_corner_views $corners
read_db $::env(START_DB)
set block [ord::get_db_block]
eco_level_views $block
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_tree_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells
layout_hook_settings
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# endpoints whose logic stepping B's netlist changes or adds
expr {srand($eco_seed)}
eco_read_block old $block
eco_read_netlist new $::env(NETLIST)
lassign [eco_compare new old] new_points old_points changed added removed
set report [open $results/6_eco.rpt w]
puts $report "$design: [llength $changed] endpoints changed, [llength $added] added, [llength $removed] removed"
foreach {title keys} [list changed $changed added $added removed $removed] {
  foreach key $keys {
    puts $report "$title $key"
  }
}
puts "$design: [llength $changed] endpoints changed, [llength $added] added, [llength $removed] removed"
if {[llength $removed] > 0} {
  close $report
  error "stepping B's netlist lacks endpoints of the database, see $results/6_eco.rpt"
}

# the patch between the start and the end of an incremental route; the fill is taken out and every
# cell that the patch does not make stays locked while the new ones are legalized
set fillers [eco_fillers]
remove_fillers
set start_cells [logic_cell_count $block]
set start_places [eco_places]
global_route -start_incremental
eco_index_words old $block
set ports [eco_level_ports $block]
set registers [eco_apply $new_points $old_points $changed $added]
lassign [eco_place $registers $eco_spare_reach] joined spares
set buffers [eco_repair_design]
eco_legalize {}
check_placement -verbose

eco_verify $report

foreach item $joined {
  lassign $item register neighbour leaf previous next
  puts $report "register $register on clock net $leaf of $neighbour, in its chain between $previous and $next"
}
foreach item $spares {
  lassign $item cell spare distance
  puts $report [format "spare %s for %s, %.1f um from its place" $spare $cell $distance]
}
lassign [eco_moved $start_places] moved gone
set figures [format "cells %d at the start, %d now: %d added (%d buffers by repair), %d removed, %d spares used, %d moved" \
  $start_cells [logic_cell_count $block] [llength $eco_cells] [llength $buffers] [llength $gone] \
  [llength $eco_spares_used] [llength $moved]]
puts $report $figures
puts $figures
foreach {title names} [list added $eco_cells removed $gone moved $moved "spare used" $eco_spares_used] {
  foreach name $names {
    puts $report "cell $title $name"
  }
}
# new ports, removed cells and new registers in the form of the sign-off configuration's exceptions
set exceptions [concat [lmap name $gone {eco_plain $name}] [lmap name [dict keys $registers] {eco_plain $name}]]
set exceptions [concat $ports [lsort $exceptions]]
puts $report "except = \[[join [lmap name $exceptions {string cat \" $name \"}] {, }]\]"
close $report

# routes of the changed nets alone
puts "wires cleared on [eco_clear_wires] nets"
global_route -end_incremental -congestion_report_file $results/6_eco_congestion.rpt
global_connect
fail_on "supply pins" [supply_faults $block]
detailed_route -output_drc $results/6_eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set violations [eco_violations $results/6_eco_drc.rpt]
report_cell_mix $block $results/6_final_cells.rpt "$design stepping B final"

# the fill kept where no new cell stands, the gaps around new cells filled anew
set kept [eco_refill $fillers [concat $eco_cells $eco_spares_used]]
filler_placement -prefix FILLER_ECO_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
puts "fillers: $kept of [llength $fillers] kept"
check_placement -verbose
global_connect
fail_on "supply pins" [supply_faults $block]
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/6_final.v

# final timing from extracted wires, after the database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_tree_constraints $::env(SDC_FILE) $results/6_final.spef
write_sdc $results/6_final.sdc
check_constraints $results/6_final_unconstrained.rpt
set final [report_corner_timing $results/6_final_timing.rpt "$design stepping B final" $corners]
report_clock_tree $results/6_final_clock.rpt clk $corners
if {$violations > 0} {
  error "detailed routing left violations, see $results/6_eco_drc.rpt"
}

# a miss at either corner fails the stage; the changed paths have kept ample slack so far, so no round
# of repair follows the route
foreach corner $corners {
  lassign [dict get $final $corner] setup - hold -
  if {$setup < 0 || $hold < 0} {
    error [format "%s misses timing at the %s corner: setup %.1f ps, hold %.1f ps, see %s" $design $corner $setup \
      $hold $results/6_final_timing.rpt]
  }
}
