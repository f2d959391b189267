set flow [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
source $flow/platform.tcl
source $flow/settings_${design}.tcl
source $flow/timing.tcl
source $flow/clock_tree.tcl
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)

# one corner a session, since with several loaded every view would get the slow clock-to-output
read_timing_views $corner
if {[info exists block_timing_views]} {
  read_liberty $::env(SLICE_LIB_[string toupper $corner])
}
read_db $results/6_final.odb
source $platform/setRC.tcl

# the port driver would be counted into every arc of the model, so the constraints are read without it
set ::no_port_drivers 1
read_tree_constraints $::env(SDC_FILE) $results/6_final.spef

# one model serves both modes, so the scan enable and test mode are left free: held at 0 they
# would leave the model without arcs on those pins
unset_case_analysis [get_ports {scan_en test_mode}]

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
