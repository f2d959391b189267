set flow [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
source $flow/platform.tcl
source $flow/settings_${design}.tcl
source $flow/timing.tcl
source $flow/clock_tree.tcl
set results $::env(RESULTS_DIR)

# the constraints of one mode as plain SDC, with the port budgets counted from the built tree's mean arrival
read_timing_views slow
if {[info exists block_timing_views]} {
  read_liberty $::env(SLICE_LIB_SLOW)
}
read_db $results/6_final.odb
source $platform/setRC.tcl
set ::env(SIGNOFF_MODE) $::env(MODE)
read_tree_constraints $::env(SDC_FILE) $results/6_final.spef
write_sdc -no_timestamp $::env(SDC_OUT)
