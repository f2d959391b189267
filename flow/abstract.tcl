set flow [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
source $flow/platform.tcl
source $flow/settings_${design}.tcl
source $flow/timing.tcl
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)

read_timing_views $corner
read_db $results/$::env(ABSTRACT_STAGE).odb

# the port driver would be counted into every arc of the model, so the constraints are read without it
set ::no_port_drivers 1
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
