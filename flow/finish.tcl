set flow [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
source $flow/platform.tcl
source $flow/settings_${design}.tcl
source $flow/checks.tcl
source $flow/scan.tcl
source $flow/timing.tcl
source $flow/corners.tcl
source $flow/clock_tree.tcl
set results $::env(RESULTS_DIR)

set corners {slow fast}
read_corner_views $corners
read_db $results/$::env(ROUTED_DB)
set block [ord::get_db_block]
source $platform/setRC.tcl
report_cell_mix $block $results/6_final_cells.rpt "$design final"

# fill every gap in the rows, in the flavour of its neighbours; decap cells are left out, since after
# routing their metal can break the spacing to wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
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
report_corner_timing $results/6_final_timing.rpt "$design final" $corners
report_clock_tree $results/6_final_clock.rpt clk $corners
