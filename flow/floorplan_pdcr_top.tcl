set flow [file dirname [file normalize [info script]]]
source $flow/platform.tcl
source $flow/settings_pdcr_top.tcl
source $flow/pins.tcl
source $flow/checks.tcl
source $flow/scan.tcl
set results $::env(RESULTS_DIR)

read_physical_views
foreach view $block_abstracts {
  read_lef $view
}
read_timing_views
foreach view $block_timing_views {
  read_liberty $view
}
read_verilog $::env(NETLIST)
link_design pdcr_top
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# outline from the placed slice and the top's own cells, flops counted as their scan twins
set slice [$db findMaster pdcr_slice]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set slice_pitch [expr {ceil(($slice_height + $channel) / $slice_grid) * $slice_grid}]
set slice_bottom [expr {ceil($core_margin / $slice_grid) * $slice_grid}]
set core_top [expr {$slice_bottom + 3 * $slice_pitch + $slice_height}]
set core_height [expr {ceil(($core_top - $core_margin) / $row_height) * $row_height}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "pdcr_slice"} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set width [expr {[$master getWidth] / double($dbu) + 2 * [lindex $macro_halo 0]}]
    set height [expr {[$master getHeight] / double($dbu) + 2 * [lindex $macro_halo 1]}]
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set needed [expr {($cell_area / $spine_utilization + $macro_area) / $core_height}]
set spine [expr {ceil(max($spine_width, $needed) / $site_width) * $site_width}]
if {[info exists frozen_spine]} {
  set spine $frozen_spine
}
set core_width [expr {ceil(($spine + $slice_width + $strip_width) / $site_width) * $site_width}]
puts [format "top cells %.1f um2 with scan flops, SRAMs with keep-outs %.1f um2, spine %.2f um (%.2f needed)" \
  $cell_area $macro_area $spine $needed]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
puts [format "slice %.2f x %.2f um, core %.2f x %.2f um, channels %.2f um" $slice_width $slice_height \
  $core_width $core_height [expr {$slice_pitch - $slice_height}]]

# slices in one column, slice 0 at the south
set slice_left [expr {$core_left + $spine}]
set index 0
foreach name $slices {
  set inst [$block findInst $name]
  $inst setOrigin [expr {round($slice_left * $dbu)}] [expr {round(($slice_bottom + $index * $slice_pitch) * $dbu)}]
  $inst setOrient R0
  $inst setPlacementStatus FIRM
  incr index
}

# global placement keeps out of the channels between slices, so that their mouths stay free for the
# wires to the slices' corners; filled by the placer, they left the router's last violations there.
# The blockages are soft, since the channels' taps stand in them and repair may still add buffers
for {set index 1} {$index < [llength $slices]} {incr index} {
  set top [expr {$slice_bottom + $index * $slice_pitch}]
  create_blockage -region [list $slice_left [expr {$top - $channel}] [expr {$slice_left + $slice_width}] $top] -soft
}

# seed SRAMs at the south end of the spine, stacked
set y $core_bottom
foreach pattern $cap_macros {
  set inst [find_macro $block "*$pattern*"]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  $inst setOrigin [expr {round(($core_left + $cap_west) * $dbu)}] [expr {round($y * $dbu)}]
  $inst setOrient R0
  $inst setPlacementStatus FIRM
  set y [expr {ceil(($y + $height + 2 * [lindex $macro_halo 1]) / $m4_pitch) * $m4_pitch}]
}
foreach inst [macro_insts $block] {
  puts [format "%s at %.3f %.3f" [$inst getName] {*}[lmap value [$inst getOrigin] {expr {$value / double($dbu)}}]]
}
fail_on "macro placement" [macro_faults $block]

# rows, taps and keep-outs; rows beside the SRAMs too short for taps are dropped
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] -row_min_width 14

# power grid: lower straps in the spine, channels and strip, M7 over everything and onto the slices' M6
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
define_pdn_grid -name slices -macro -cells pdcr_slice -halo $macro_halo
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 {*}$m5_strap
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# pins: each slot of samples and symbols beside its slice, clock and reset at the west middle,
# register port and test pins along the spine's south edge
suppress_message PPL 70
set m6_bands [strap_bands M6 $m6_strap $core_bottom $core_top]
set m7_bands [strap_bands M7 $m7_strap $core_left $core_right]
set index 0
foreach name $slices {
  set bottom [expr {$slice_bottom + $index * $slice_pitch}]
  set samples {}
  set symbols {}
  for {set bit 0} {$bit < 56} {incr bit} {
    lappend samples "samp_data\\\[[expr {56 * $index + $bit}]\\\]"
  }
  for {set bit 0} {$bit < 28} {incr bit} {
    lappend symbols "sym_data\\\[[expr {28 * $index + $bit}]\\\]"
  }
  place_edge_pins $block west [list $samples] $pin_layers [expr {$bottom + 1.0}] [expr {$bottom + $slice_height - 1.0}] $m6_bands
  place_edge_pins $block east [list $symbols] $pin_layers [expr {$bottom + 1.0}] [expr {$bottom + $slice_height - 1.0}] $m6_bands
  incr index
}
set middle [expr {$slice_bottom + 2 * $slice_pitch - ($slice_pitch - $slice_height) / 2}]
place_edge_pins $block west [list $middle_west_pins] $pin_layers [expr {$middle - 1.0}] [expr {$middle + 1.0}] $m6_bands
place_edge_pins $block east [list $middle_east_pins] $pin_layers [expr {$middle - 0.5}] [expr {$middle + 0.5}] $m6_bands
place_edge_pins $block south $south_pins $south_pin_layers [expr {$core_left + 0.5}] [expr {$slice_left - 0.5}] $m7_bands
check_all_pins_placed $block

# scan flops
set swapped [scan_swap_flops $block $scan_enable $scan_exempt]
puts "scan flops swapped: $swapped"
global_connect
fail_on "supply pins" [supply_faults $block]

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
