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

# one model serves both modes, so the scan enable and test mode are left free: held at 0 they
# would leave scan_out constant and the scan inputs untimed in the model
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
