source [file dirname [file normalize [info script]]]/floorplan_$::env(DESIGN).tcl
