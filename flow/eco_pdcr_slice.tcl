source [file dirname [file normalize [info script]]]/pins.tcl
source [file dirname [file normalize [info script]]]/ports.tcl

# the slice keeps its abstract views; its new input comes with the patch
proc eco_level_views {block} {
}

# the new input takes the free place on the west edge between the control pins and the window sums,
# on the layer that the floorplan's alternation gives that place, and gets a port buffer like its
# neighbours; every other pin stays where it is
set eco_new_port cfg_pre_derot
set eco_port_neighbour {cfg_window[5]}

proc eco_level_ports {block} {
  global west_pins pin_layers m6_strap eco_new_port eco_port_neighbour
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_bottom [expr {[$core yMin] / double($dbu)}]
  set core_top [expr {[$core yMax] / double($dbu)}]
  set from [expr {$core_bottom + 0.5}]
  set to [expr {$core_top - 0.5}]

  # the places as the floorplan counted them, before the new port joins its pattern
  set slots {}
  foreach group $west_pins {
    if {[llength $group] == 0} {
      lappend slots ""
    } else {
      lappend slots {*}[ports_matching $block $group]
    }
  }
  set index [lsearch -exact $slots ""]
  if {$index < 0 || [$block findBTerm $eco_new_port] ne "NULL"} {
    error "no free pin place on the west edge for $eco_new_port"
  }
  set step [expr {($to - $from) / [llength $slots]}]
  set position [expr {$from + ($index + 0.5) * $step}]
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  foreach {strap_layer low high} [strap_bands M6 $m6_strap $core_bottom $core_top] {
    if {$strap_layer eq $layer && $position > $low && $position < $high} {
      set layer [lindex $pin_layers [expr {($index + 1) % [llength $pin_layers]}]]
    }
  }

  set net [odb::dbNet_create $block $eco_new_port]
  set bterm [odb::dbBTerm_create $net $eco_new_port]
  $bterm setIoType INPUT
  $bterm setSigType SIGNAL
  place_pin -pin_name $eco_new_port -layer $layer -location [list [expr {[$die xMin] / double($dbu)}] $position] \
    -force_to_die_boundary
  eco_touch $net
  puts [format "port %s on %s at %.3f um, place %d of %d on the west edge" $eco_new_port $layer $position \
    [expr {$index + 1}] [llength $slots]]

  # a port buffer as every port has, of its neighbour's kind
  set neighbour_buffer [[lindex [[[$block findBTerm $eco_port_neighbour] getNet] getITerms] 0] getInst]
  set cells [llength [$block getInsts]]
  buffer_bare_ports $block [[$neighbour_buffer getMaster] getName]
  set buffer [$block findInst port_${eco_new_port}_buffer]
  if {$buffer eq "NULL" || [llength [$block getInsts]] != $cells + 1} {
    error "port buffers: expected one, for $eco_new_port"
  }
  lappend ::eco_cells [$buffer getName]
  set word [eco_leaf "port:$eco_new_port"]
  foreach pin {A Y} {
    set net [[$buffer findITerm $pin] getNet]
    eco_touch $net
    eco_add_word $net $word
  }
  return [list $eco_new_port]
}
