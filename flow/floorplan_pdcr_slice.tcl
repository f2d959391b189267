set flow [file dirname [file normalize [info script]]]
source $flow/platform.tcl
source $flow/settings_pdcr_slice.tcl
source $flow/pins.tcl
source $flow/checks.tcl
source $flow/scan.tcl
set results $::env(RESULTS_DIR)

read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design pdcr_slice
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# core size from the netlist, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cell_count
}
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
odb::dbDoubleProperty_create $block synthesized_area $cell_area
puts [format "cells %d, cell area %.1f um2 with scan flops, macro area %.1f um2" $cell_count $cell_area $macro_area]

# the north SRAM's origin must fall on an M4 track, as the south one's does on the core edge, so
# that both stand flush with their pins on track: of the row counts that leave the least gap, take
# the one nearest the aspect ratio
set south_macro [find_macro $block "*[lindex $hist_macros 0]*"]
set north_macro [find_macro $block "*[lindex $hist_macros 2]*"]
set macro_width [expr {[[$north_macro getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$north_macro getMaster] getHeight] / double($dbu)}]
set ideal_rows [expr {sqrt($core_area / $aspect_ratio) / $row_height}]
set choices {}
for {set rows [expr {int($ideal_rows) - 8}]} {$rows <= int($ideal_rows) + 8} {incr rows} {
  set span [expr {round(($core_margin + $rows * $row_height - $macro_height) * $dbu)}]
  set gap [expr {$span % round($m4_pitch * $dbu)}]
  lappend choices [list $gap [expr {abs($rows - $ideal_rows)}] $rows]
}
lassign [lindex [lsort -integer -index 0 [lsort -real -index 1 $choices]] 0] gap - core_rows

# a later stepping keeps the outline that was frozen with the RTL, whatever its netlist's area
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_rows
  set gap [expr {round(($core_margin + $core_rows * $row_height - $macro_height) * $dbu) % round($m4_pitch * $dbu)}]
}
set best_gap [expr {$gap / double($dbu)}]
set core_height [expr {$core_rows * $row_height}]
if {![info exists frozen_core]} {
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
}
puts [format "core %.3f x %.3f um, aspect %.3f, utilization %.3f, north SRAM gap %.3f um" $core_width $core_height \
  [expr {$core_width / $core_height}] [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] $best_gap]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]

# history SRAMs
set x [expr {[$core xMax] - round(($east_strip + $macro_width) * $dbu)}]
set x [expr {[$core xMin] + ($x - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
$south_macro setOrigin $x [$core yMin]
$north_macro setOrigin $x [expr {[$core yMax] - round(($macro_height + $best_gap) * $dbu)}]
foreach inst [list $south_macro $north_macro] {
  $inst setOrient R0
  $inst setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f" [$inst getName] {*}[lmap value [$inst getOrigin] {expr {$value / double($dbu)}}]]
}
fail_on "macro placement" [macro_faults $block]

# rows, taps and keep-outs
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] -row_min_width 14

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 {*}$sram_m5_strap
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# pins
suppress_message PPL 70
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set m6_bands [strap_bands M6 $m6_strap $core_bottom $core_top]
place_edge_pins $block west $west_pins $pin_layers [expr {$core_bottom + 0.5}] [expr {$core_top - 0.5}] $m6_bands

# symbols leave between the SRAMs, beside the output registers
set south_top [expr {[[$south_macro getBBox] yMax] / double($dbu)}]
set north_bottom [expr {[[$north_macro getBBox] yMin] / double($dbu)}]
place_edge_pins $block east $east_pins $pin_layers [expr {$south_top + 1.0}] [expr {$north_bottom - 1.0}] $m6_bands
check_all_pins_placed $block

# scan flops
set swapped [scan_swap_flops $block $scan_enable $scan_exempt]
puts "scan flops swapped: $swapped"
global_connect
fail_on "supply pins" [supply_faults $block]

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
