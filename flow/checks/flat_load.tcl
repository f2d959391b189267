set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/platform.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set slices $::env(SLICES)
set title "flat $mode $corner"

# a step that cannot read its input fails the check with its reason
proc load_step {text script} {
  global title
  if {[catch {uplevel 1 $script} message]} {
    puts "FAIL  $title: $text: $message"
    exit 1
  }
}

# both levels' netlists, linked into one design
read_timing_views $corner
foreach netlist [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST)] {
  if {![file exists $netlist]} {
    puts "FAIL  $title: no netlist $netlist"
    exit 1
  }
  load_step "reading $netlist" {read_verilog $netlist}
}
load_step "linking" {link_design pdcr_top}
foreach slice $slices {
  if {[get_cells -quiet $slice] eq ""} {
    puts "FAIL  $title: no slice $slice in the linked design"
    exit 1
  }
}

# the top's constraints, with the port budgets taken from the tree once it is built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $::env(CLOCKS_BUILT)
load_step "reading the constraints" {read_sdc $flow/constraints/pdcr_top.sdc}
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
  load_step "reading $::env(TOP_SPEF)" {read_spef $::env(TOP_SPEF)}
  foreach slice $slices {
    load_step "reading $::env(SLICE_SPEF) for $slice" {read_spef -path $slice $::env(SLICE_SPEF)}
  }
  set parasitics "parasitics of both levels"
}
puts "$title: pdcr_top with [llength $slices] slices, $parasitics, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"

# drivers left without parasitics in each part; a slice whose nets missed its instance path shows nearly all
set load_misses 0
if {$parasitics ne "no parasitics"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listed [lrange [split [sta::redirect_string_end] "\n"] 1 end]
  # a driver on no net, such as a spare gate's output or an adder's unused carry, has nothing to annotate
  set unannotated {}
  foreach line $listed {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    lappend unannotated $line
  }
  foreach part [concat $slices top] {
    set pattern [expr {$part eq "top" ? {^ [^/]+(/[^/]+)?$} : "^ $part/"}]
    set count [llength [lsearch -all -regexp $unannotated $pattern]]
    set cells [llength [get_cells [expr {$part eq "top" ? "*" : "$part/*"}]]]
    set share [expr {100.0 * $count / max(1, $cells)}]
    set verdict [expr {$share <= 1.0 ? "PASS" : "FAIL"}]
    puts [format "%s  %s parasitics of %s: %d drivers without, %.2f%% of its %d cells, at most 1%%" $verdict $title $part $count $share $cells]
    if {$verdict eq "FAIL"} {
      incr load_misses
    }
  }
}
