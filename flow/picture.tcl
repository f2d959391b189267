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

# cells, macros and the upper straps; the rails would hide the cells
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Instances/Physical/*" visible false
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 640 $::env(IMAGE)
exit
