set flow [file dirname [file normalize [info script]]]
source $flow/platform.tcl
read_physical_views
read_lef $::env(SLICE_LEF)
read_def $::env(LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spare gates that the change used and the flops they serve, from the stage's report
set report [open $::env(ECO_REPORT)]
set spares {}
set flops {}
foreach line [split [read $report] \n] {
  if {[regexp {^spare (\S+) \(\S+\) for (\S+),} $line -> spare flop]} {
    lappend spares $spare
    lappend flops [string map {\\ {}} $flop]
  }
}
close $report
if {[llength $spares] == 0} {
  error "no spare gate in $::env(ECO_REPORT)"
}

# instances by name, with the DEF's escapes taken off
set shown {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name in $spares || $name in $flops} {
    lappend shown $inst
  }
}
if {[llength $shown] != [llength $spares] + [llength [lsort -unique $flops]]} {
  error "found [llength $shown] of the spare gates and flops that the report names"
}

# spare gates, flops and rewired nets over the placed cells, cut to their bounding box and a margin
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set xs {}
set ys {}
foreach inst $shown {
  gui::highlight_inst [$inst getName] [expr {[string map {\\ {}} [$inst getName]] in $spares ? 0 : 1}]
  if {[string map {\\ {}} [$inst getName]] in $spares} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        gui::highlight_net [$net getName] 2
      }
    }
  }
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [expr {15 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
save_image -area $area -width 640 $::env(IMAGE)
exit
