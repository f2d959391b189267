set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clocks
set period 888.8
if {$mode eq "shift"} {
    set period 10000.0
}
create_clock -name clk -period $period [get_ports clk]
set reg_period 10000.0
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
if {$mode eq "func"} {
    # functional mode holds the scan muxes on their data inputs
    set_case_analysis 0 [get_ports scan_en]
    # functional mode takes both resets through their synchronizers
    set_case_analysis 0 [get_ports test_mode]
} else {
    # shift mode holds the scan muxes on the chains and the clock gates open
    set_case_analysis 1 [get_ports scan_en]
    # shift mode takes both resets straight from their pins
    set_case_analysis 1 [get_ports test_mode]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
if {![info exists ::no_port_drivers] || !$::no_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival reg_clk]
set sample_inputs [get_ports {samp_valid samp_data*}]
set symbol_outputs [get_ports {sym_valid sym_data*}]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
# chain 15 runs on reg_clk, the others on clk
set test_inputs [get_ports {scan_en test_mode}]
set test_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend test_inputs [get_ports "scan_in\[$chain\]"]
    lappend test_outputs [get_ports "scan_out\[$chain\]"]
}
set register_test_input [get_ports {scan_in[15]}]
set register_test_output [get_ports {scan_out[15]}]
set resets [get_ports {rst_n reg_rst_n}]
if {$mode eq "func"} {
    set_input_delay {*}$core -max 350 $sample_inputs
    set_output_delay {*}$core -max 400 $symbol_outputs
    set_input_delay {*}$port -max 5000 $register_inputs
    set_output_delay {*}$port -max 5000 $register_outputs
    set_input_delay {*}$core -max [expr {0.5 * $period}] $test_inputs
    set_output_delay {*}$core -max [expr {0.5 * $period}] $test_outputs
    set_input_delay {*}$port -max [expr {0.5 * $reg_period}] $register_test_input
    set_output_delay {*}$port -max [expr {0.5 * $reg_period}] $register_test_output
} else {
    set_input_delay {*}$core -max 5000 [concat $sample_inputs $test_inputs [get_ports rst_n]]
    set_output_delay {*}$core -max 5000 [concat $symbol_outputs $test_outputs]
    set_input_delay {*}$port -max 5000 [concat $register_inputs $register_test_input [get_ports reg_rst_n]]
    set_output_delay {*}$port -max 5000 [concat $register_outputs $register_test_output]
}
set_input_delay {*}$core -min 0 [concat $sample_inputs $test_inputs]
set_output_delay {*}$core -min 0 [concat $symbol_outputs $test_outputs]
set_input_delay {*}$port -min 0 [concat $register_inputs $register_test_input]
set_output_delay {*}$port -min 0 [concat $register_outputs $register_test_output]

# resets
if {$mode eq "func"} {
    # both resets are asserted at any time and released through two-flop synchronizers, so one clk period bounds them
    set_max_delay $period -ignore_clock_latency -from $resets
    # hold is not checked against an asynchronous assertion
    set_false_path -hold -from $resets
} else {
    set_input_delay {*}$core -min 0 [get_ports rst_n]
    set_input_delay {*}$port -min 0 [get_ports reg_rst_n]
}

# register port handshake
# request toggle and reset cross into clk through two-flop synchronizers, with address and data held meanwhile
set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# hold is not checked between the asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# acknowledge toggle and reset cross into reg_clk through two-flop synchronizers, with read data held meanwhile
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# hold is not checked between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
