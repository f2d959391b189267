set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out/synth
set_thread_count $::env(THREADS)

# libraries: standard cells first, since the first sets the units
foreach file $::env(SYNTH_LIBS) {
    read_liberty $file
}
set_dont_use $::env(SYNTH_DONT_USE)

# sources
foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

# registers stay as written, so that sign-off can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# price of the leakiest flavour, which bounds the share of SLVT cells
if {[info exists ::env(SYNTH_LEAK_PRICE)]} {
    set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
}

# constraints of the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# instantiated clock gates stay, also those held open
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/synth/stages

# reports
report_results > $out/synth/results.txt
report_cell_usage > $out/synth/cells.txt
report_estimate > $out/synth/estimate.txt
report_checks -path_count 20 > $out/synth/paths.txt

# cell counts by kind and flavour
set total 0
set area 0.0
set macro_area 0.0
set counts [dict create logic 0 buffers 0 ties 0 registers 0 gates 0 macros 0 L 0 R 0 SL 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    set cell_area [get_property $cell area]
    if {[get_property $cell is_macro] || $cell_area eq ""} {
        dict incr counts macros
        if {$cell_area ne ""} {
            set macro_area [expr {$macro_area + $cell_area}]
        }
        continue
    }
    set area [expr {$area + $cell_area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    }
    if {[string match TIE* $master]} {
        dict incr counts ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match ICG* $master]} {
        dict incr counts gates
    } elseif {[regexp {^(DFF|SDF)} $master]} {
        dict incr counts registers
    } else {
        dict incr counts logic
    }
}
set summary [open $out/synth/summary.txt w]
puts $summary "level $top"
puts $summary "cells [expr {$total - [dict get $counts macros]}]"
puts $summary "logic_cells [expr {$total - [dict get $counts macros] - [dict get $counts buffers] - [dict get $counts ties]}]"
dict for {name value} $counts {
    puts $summary "$name $value"
}
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts SL] / max(1, $total - [dict get $counts macros])}]]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
close $summary

write_netlist $out/1_synth.v
