set flow [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
source $flow/platform.tcl
source $flow/settings_${design}.tcl
source $flow/checks.tcl
source $flow/scan.tcl
source $flow/timing.tcl
source $flow/corners.tcl
source $flow/clock_tree.tcl
source $flow/ports.tcl
source $flow/hooks.tcl
set results $::env(RESULTS_DIR)

# setup at the slow corner, hold at the slow and the fast one
set corners {slow fast}
read_corner_views $corners
read_db $results/3_place.odb
set block [ord::get_db_block]
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
layout_hook_settings
set_opt_config -keep_sizing_vt $keep_sizing_vt
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# a buffer at each port that meets logic, so that no port drives or loads the logic itself
buffer_bare_ports $block BUFx4_ASAP7_75t_L
detailed_placement

# the platform prices clock wires at 51 ohm/um, while the tree's trunks run on M5 at 19
set_wire_rc -clock -layer M5
if {[info exists estimates_from_extraction] && $estimates_from_extraction} {
  layout_hook_extraction_estimates
}

# macros would get a tree of their own, clocked well before the registers: they are taken off the
# clock for the build and hung on the register tree after it
set macro_clocks [macro_clock_pins $block]
disconnect_pins $macro_clocks
clock_tree_synthesis -max_skew $skew_budget
if {[info exists macro_hang_levels]} {
  hang_on_register_tree $block $macro_clocks BUFx12f_ASAP7_75t_R $macro_hang_levels
} else {
  hang_on_register_tree $block $macro_clocks BUFx12f_ASAP7_75t_R
}
if {[info exists block_clock_delay]} {
  delay_block_clocks $block $slices $block_clock_delay
}
report_cts -out_file $results/4_cts_tree.rpt

# neighbours on a scan chain under different clock nets see the tree's skew, which hold repair would
# pay for with a buffer on most such links: the chains are stitched again with each net's flops together
scan_restitch_by_clock_net $block [synchronizer_pairs $block $synchronizer_stages]

# port budgets now count from the tree's mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_corner_timing $results/4_cts_unrepaired.rpt "$design clock tree, before repair" $corners

# setup first, then hold at both corners without giving setup away
repair_design
repair_timing -setup -setup_margin 10
repair_hold 10
detailed_placement
check_placement -verbose
fail_on "macro placement" [macro_faults $block]
global_connect
fail_on "supply pins" [supply_faults $block]

# timing and tree after repair
estimate_parasitics -placement
check_constraints $results/4_cts_unconstrained.rpt
report_corner_timing $results/4_cts_timing.rpt "$design clock tree" $corners
report_clock_tree $results/4_cts_clock.rpt clk $corners
report_cell_mix $block $results/4_cts_cells.rpt "$design clock tree"

# shift mode times the resets' removal from their pins, which func mode takes out; its hold is
# repaired last, on a second reading of the constraints with the ports' own exceptions dropped. The
# reset pins get 20 ps in hand, since routing took 11 ps of the 10 ps first kept at their fanout; the
# other paths keep the 10 ps of func mode, since 20 ps there put a buffer on nearly every scan path
if {$repair_shift_hold} {
  set ::env(SIGNOFF_MODE) shift
  unset_path_exceptions -from [all_inputs]
  read_sdc $::env(SDC_FILE)
  foreach {port clock} $shift_reset_ports {
    set_input_delay {*}[at_mean_arrival $clock] -min -10 [get_ports $port]
  }
  estimate_parasitics -placement
  repair_hold 10
  detailed_placement
  global_connect
  fail_on "supply pins" [supply_faults $block]
  report_corner_timing $results/4_cts_shift.rpt "$design clock tree, shift mode" $corners
}

write_db $results/4_cts.odb
