set flow [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
source $flow/platform.tcl
source $flow/settings_${design}.tcl
source $flow/timing.tcl
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)

# one corner a session, since with several loaded every view would get the slow clock-to-output
read_timing_views $corner
if {[info exists block_timing_views]} {
  read_liberty $::env(SLICE_LIB_[string toupper $corner])
}
read_db $results/6_final.odb

# the port driver would be counted into every arc of the model, so the constraints are read without
# it; the second reading, with the routed wires, sets the port delays from the tree's mean arrival
set ::no_port_drivers 1
read_constraints $::env(SDC_FILE)
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
