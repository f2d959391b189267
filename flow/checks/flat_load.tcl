set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/platform.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set slices $::env(SLICES)
set title "flat $mode $corner"

# both levels' netlists, linked into one design
read_timing_views $corner
foreach netlist [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST)] {
  if {![file exists $netlist]} {
    puts "FAIL  $title: no netlist $netlist"
    exit 1
  }
  read_verilog $netlist
}
link_design pdcr_top
foreach slice $slices {
  if {[get_cells -quiet $slice] eq ""} {
    puts "FAIL  $title: no slice $slice in the linked design"
    exit 1
  }
}

# the top's constraints, with the port budgets taken from the tree once it is built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $::env(CLOCKS_BUILT)
read_sdc $flow/constraints/pdcr_top.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# parasitics of the top and of each slice by its path, or none before routing
set parasitics "no parasitics"
if {$::env(TOP_SPEF) ne "" || $::env(SLICE_SPEF) ne ""} {
  foreach spef [list $::env(TOP_SPEF) $::env(SLICE_SPEF)] {
    if {![file exists $spef]} {
      puts "FAIL  $title: no parasitics $spef"
      exit 1
    }
  }
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
  set parasitics "parasitics of both levels"
}
puts "$title: pdcr_top with [llength $slices] slices, $parasitics, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
