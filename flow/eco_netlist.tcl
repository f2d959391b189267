set flow [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
source $flow/platform.tcl
source $flow/settings_${design}.tcl
source $flow/eco_patch.tcl

# stepping A's synthesized netlist, with stepping B's blocks where the level has any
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

# the same patch as the layout's, on cells that are not placed: the sign-off compares the final
# netlist with this one, whose unchanged logic is the routed layout's own
expr {srand($eco_seed)}
eco_read_block old $block
eco_read_netlist new $::env(NETLIST)
lassign [eco_compare new old] new_points old_points changed added removed
set report [open $::env(NETLIST_OUT).rpt w]
puts $report "$design: [llength $changed] endpoints changed, [llength $added] added, [llength $removed] removed"
if {[llength $removed] > 0} {
  close $report
  error "stepping B's netlist lacks endpoints of stepping A's"
}
eco_index_words old $block
set ports [eco_add_ports]
set eco_scan_flop ""
eco_apply $new_points $old_points $changed $added
eco_verify $report
puts $report "ports added: $ports"
puts $report "cells added: [llength $eco_cells]"
close $report
puts "$design: [llength $changed] endpoints changed, [llength $added] added, [llength $eco_cells] cells added"

write_verilog $::env(NETLIST_OUT)
