set flow [file dirname [file normalize [info script]]]
source $flow/platform.tcl
read_physical_views
if {$::env(DESIGN) eq "pdcr_top"} {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# macros, pins and the density of placed cells, which keeps the picture small
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
set grid [expr {max(2, round([$die dx] / double($dbu) / 40))}]
gui::set_heatmap Placement GridX $grid
gui::set_heatmap Placement GridY $grid
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 480 $::env(IMAGE)
exit
