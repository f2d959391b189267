set flow [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
source $flow/platform.tcl
source $flow/settings_${design}.tcl
source $flow/spares.tcl
source $flow/eco_patch.tcl
source $flow/metal_eco_rules.tcl

# stepping B's patched synthesized netlist, with stepping B's slices
read_physical_views
read_timing_views
if {[info exists block_abstracts]} {
  foreach abstract $block_abstracts {
    read_lef $abstract
  }
  foreach view $block_timing_views {
    read_liberty $view
  }
}
read_verilog $::env(START_NETLIST)
link_design $design
set block [ord::get_db_block]

# the same rewiring as the layout's, with new cells in place of the spare gates, which a netlist
# that is not placed does not hold
expr {srand($eco_seed)}
eco_read_block old $block
eco_read_netlist new $::env(NETLIST)
lassign [eco_compare new old] new_points old_points changed added removed
set report [open $::env(NETLIST_OUT).rpt w]
puts $report "$design: [llength $changed] endpoints changed, [llength $added] added, [llength $removed] removed"
set changes [metal_reset_changes $new_points $old_points $changed $added $removed $report]
metal_rewire $block $changes $report
eco_verify $report
puts $report "cells added: [llength $eco_cells]"
close $report
puts "$design: [llength $changes] reset values changed, [llength $eco_cells] cells added"

write_verilog $::env(NETLIST_OUT)
