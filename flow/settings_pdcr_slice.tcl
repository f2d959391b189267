# floorplan
set utilization 0.46
set aspect_ratio 1.4
# the core edge on a common multiple of the row height and the M4 pitch
set core_margin 2.16
set m4_pitch 0.048
set macro_halo {3.0 1.08}
set tap_distance 25

# history SRAMs stand flush with the core's south and north edges, this far in from its east edge
set east_strip 20.0
set hist_macros {u_hist_x south u_hist_y north}

# pins, from south to north; the empty group holds one place for a later control pin
set pin_layers {M4 M6}
set west_pins {
  {samp_valid samp_data*}
  {tap_data*}
  {phase_valid phase_data*}
  {clk rst_n cr_start cfg_*}
  {}
  {wsum_valid wsum_data*}
  {eq_valid eq_data*}
  {scan_en test_mode scan_in* scan_out*}
}
set east_pins {
  {sym_valid sym_data*}
}

# power grid
set supply_pin_layer M6
set m5_strap {-width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.0}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0}
# over each SRAM, M5 straps dense enough to spread its current over all of its M4 rails; with one
# pair an SRAM, its current crowded into a single M5 to M6 via
set sram_m5_strap {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5}

# scan
set scan_enable scan_en
set scan_chains {clk 3}
set scan_first_port 0
set scan_band 2.7

# registers with a synchronous reset, as synthesis names them, one of which ends each chain
set reset_registers {*$_SDFF*}

# registers of the synchronizer wrappers, first and second stage
set synchronizer_stages {stage1 stage2}

# reset synchronizers keep their asynchronous flops, which have no scan twin
set scan_exempt {}

# placement and routing
set keep_sizing_vt 0
set repair_shift_hold 0
set place_density 0.62
# skew of the clock tree at the tree and again on the global routes, in ps
set skew_budget 20
set min_routing_layer M2
# spare gates: share of the level's cells, and distance kept from macros in um
set spare_share 0.01
set spare_halo 4.0
set max_routing_layer M6

# a later stepping's own settings, which take precedence over these
if {[info exists ::env(STEPPING_SETTINGS)] && $::env(STEPPING_SETTINGS) ne ""} {
  source $::env(STEPPING_SETTINGS)/settings_pdcr_slice.tcl
}
