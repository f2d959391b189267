# floorplan: a column of slices between the spine of shared logic and the strip of output registers;
# the spine is 40 um or, if the top's own cells need more, as wide as holds them at the given share
set spine_width 40.0
set spine_utilization 0.4
set strip_width 16.0
set channel 8.0
set core_margin 2.16
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set macro_halo {1.08 1.08}
set tap_distance 25

# slice pins on M4 and M6 land on the top's tracks when a slice's origin is on a common multiple
# of both pitches
set slice_grid 0.192

# seed SRAMs stacked at the south end of the spine, pins facing a column of rows to their west
set cap_macros {u_cap_x u_cap_y}
set cap_west 15.66
set m4_pitch 0.048

# pins
set pin_layers {M4 M6}
set south_pin_layers {M5 M7}
set middle_west_pins {clk rst_n samp_valid}
set middle_east_pins {sym_valid}
set south_pins {
  {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata*}
  {reg_ack reg_rdata*}
  {scan_en test_mode scan_in* scan_out*}
}

# power grid
set supply_pin_layer M7
set m5_strap {-width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.0}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0}
set m7_strap {-width 0.544 -spacing 0.256 -pitch 10.8 -offset 3.0}
set m6_m7_cut_pitch {0.34 0.08}

# scan: the slices' chains run from ports 0 to 11, the top's own from 12
set scan_enable scan_en
set scan_chains {clk 3 reg_clk 1}
set scan_first_port 12
set slice_chains 3
set scan_band 5.4

# registers with a synchronous reset, as synthesis names them, one of which ends each chain
set reset_registers {*$_SDFF*}

# registers of the synchronizer wrappers, first and second stage
set synchronizer_stages {stage1 stage2}

# reset synchronizers keep their asynchronous flops, which have no scan twin
set scan_exempt {u_*_reset.*}

# placement and routing
# repair at the clock tree sizes cells within their threshold voltage, which holds the top's SLVT
# share near 29% before routing
set keep_sizing_vt 1
# the reset synchronizers' removal in shift mode, from rst_n straight to their flops, missed by 56 ps
set repair_shift_hold 1
# reset ports with the clock of their budget, whose paths keep more hold in hand in shift mode
set shift_reset_ports {rst_n clk reg_rst_n reg_clk}
set place_density 0.6
# skew of the clock tree at the tree and again on the global routes, in ps
set skew_budget 25
set min_routing_layer M2
# spare gates: share of the level's cells, and distance kept from macros in um
set spare_share 0.01
set spare_halo 4.0
set max_routing_layer M7

# the placed slice
set block_abstracts [list $::env(SLICE_LEF)]
set block_timing_views [list $::env(SLICE_LIB_SLOW)]

# clock balancing on the routed database: every clk sink of the block at SS within this spread of the
# latest one, early against late; delays under the minimum are left out, and no branch comes within the
# guard of the latest sink (all in ps)
set balance_spread 80.0
set balance_guard 3.0
set balance_minimum 8.0

# a later stepping's own settings, which take precedence over these
if {[info exists ::env(STEPPING_SETTINGS)] && $::env(STEPPING_SETTINGS) ne ""} {
  source $::env(STEPPING_SETTINGS)/settings_pdcr_top.tcl
}
