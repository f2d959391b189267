# Steps that use the layout tool's own commands, beside OpenROAD's. The stages under flow/ source
# this file through flow/hooks.tcl and call each procedure by its name.

# settings of every stage that repairs: no buffering against switching neighbours, since sign-off
# times no coupling; over the top's slices that buffering added about 6,200 buffers at global route
proc layout_hook_settings {} {
  set_signoff_parts -noise_cures 0
}

# the clock tree evened out again on the global routes: they spread the top's registers from 13 ps
# of skew at the tree to 50 ps, and a trial of this step brought that back to 33 ps
proc layout_hook_even_clock_tree {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# setup repair on the cells of failing paths alone (-few_cells): without it the repair on global routes
# sized every cell for slack and area, 24,249 of the top's cells of which 16,461 changed threshold
# voltage, and the top's SLVT share rose from 25.5% to 36.2%
proc layout_hook_repair_failing_setup {margin} {
  repair_timing -setup -setup_margin $margin -few_cells
}

# wire estimates from the platform's extraction rules in place of its per-layer values, so that a clock tree
# balanced on estimates stays balanced once routed and extracted
proc layout_hook_extraction_estimates {} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
}

# slew and capacitance repaired on the extracted routes, where the estimates of global routing read a long
# net's edge faster than extraction does; hold and setup are held, not repaired
proc layout_hook_repair_routed_limits {slew_margin} {
  repair_routed_timing -rounds 2 -skip_hold -design_args [list -slew_margin $slew_margin] \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
}
