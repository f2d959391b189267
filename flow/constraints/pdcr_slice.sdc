set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clock
set period 888.8
if {$mode eq "shift"} {
    set period 10000.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
if {$mode eq "func"} {
    # functional mode holds the scan muxes on their data inputs
    set_case_analysis 0 [get_ports scan_en]
    # functional mode takes the reset from its registered copy
    set_case_analysis 0 [get_ports test_mode]
} else {
    # shift mode holds the scan muxes on the chain and the clock gates open
    set_case_analysis 1 [get_ports scan_en]
    # shift mode takes the reset straight from its pin
    set_case_analysis 1 [get_ports test_mode]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set inputs [all_inputs]
set outputs [all_outputs]
if {![info exists ::no_port_drivers] || !$::no_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
}
set_load 4.0 $outputs

# port budgets
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]
set data_inputs [get_ports {rst_n samp_* tap_* phase_* cr_start cfg_*}]
set data_outputs [get_ports {eq_* wsum_* sym_*}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]
if {$mode eq "func"} {
    set_input_delay {*}$reference -max [expr {0.6 * $period}] $data_inputs
    set_output_delay {*}$reference -max [expr {0.6 * $period}] $data_outputs
    set_input_delay {*}$reference -max [expr {0.5 * $period}] $test_inputs
    # the chains leave through the top to its south edge with no register, so the slice keeps only a fifth
    set_output_delay {*}$reference -max [expr {0.8 * $period}] $test_outputs
} else {
    set_input_delay {*}$reference -max 5000 [concat $data_inputs $test_inputs]
    set_output_delay {*}$reference -max 5000 [concat $data_outputs $test_outputs]
}
# the top's registers reach the data inputs through its long tap and sample distribution, which the flat
# timing of the routed top measured at 60 to 110 ps after a slice's mean clock arrival at FF; the slice
# counts on 40 ps of it, and the top's flat timing holds it to that; the test inputs get no such credit
set_input_delay {*}$reference -min 40 $data_inputs
set_input_delay {*}$reference -min 0 $test_inputs
set_output_delay {*}$reference -min 0 [concat $data_outputs $test_outputs]
