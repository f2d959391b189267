set flow [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
source $flow/platform.tcl
source $flow/settings_${design}.tcl
source $flow/scan.tcl
source $flow/checks.tcl
set misses 0

# targets of the specification at each level
set targets {
  pdcr_slice {
    target_layer M6 target_utilization 0.46 target_aspect 1.4 target_chains 3
    target_macros {*hist_x* south *hist_y* north}
    target_sides {east {sym_*} west {*}}
  }
  pdcr_top {
    target_layer M7 target_utilization {} target_aspect {} target_chains 16
    target_macros {*cap_x* {south spine} *cap_y* spine}
    target_sides {west {samp_* clk rst_n} east {sym_*} south {reg_* scan_* test_mode}}
  }
}
dict with targets $design {}

proc judge {ok text} {
  global misses
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "MISS  $text"
    incr misses
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc pin_edges {block bterm} {
  set die [$block getDieArea]
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { lappend edges west }
      if {[$box xMax] >= [$die xMax]} { lappend edges east }
      if {[$box yMin] <= [$die yMin]} { lappend edges south }
      if {[$box yMax] >= [$die yMax]} { lappend edges north }
    }
  }
  return [lsort -unique $edges]
}

proc pin_layers {bterm} {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc pin_y {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a database, or a DEF read over the kit's views and any block abstracts
set layout $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(LAYOUT)]} {
  set layout $::env(LAYOUT)
}
if {[file extension $layout] eq ".def"} {
  read_physical_views
  if {[info exists block_abstracts]} {
    foreach view $block_abstracts {
      read_lef $view
    }
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts "$design from $layout"

# settings against the specification
judge [expr {$max_routing_layer eq $target_layer}] "routing layers $min_routing_layer to $max_routing_layer, target top layer $target_layer"
set highest 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
        set highest [$layer getRoutingLevel]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach layer [pin_layers $bterm] {
    set level [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel]
    if {$level > $highest} {
      set highest $level
    }
  }
}
judge [expr {$highest <= [string range $target_layer 1 end]}] "highest grid or pin layer M$highest"

# utilization as planned: synthesized cells with scan flops and macros over the core
set synthesized [odb::dbDoubleProperty_find $block synthesized_area]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$synthesized ne "NULL"} {
  set cell_area [$synthesized getValue]
}
set measured [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$target_utilization ne "" && [info exists frozen_core]} {
  lassign $frozen_core frozen_width frozen_rows
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set frozen_height [expr {$frozen_rows * $row_height}]
  judge [expr {abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001}] \
    [format "core %.3f x %.3f um against the frozen %.3f x %.3f um, utilization %.3f" $core_width $core_height \
      $frozen_width $frozen_height $measured]
} elseif {$target_utilization ne ""} {
  judge [expr {abs($measured - $target_utilization) <= 0.01 && $utilization == $target_utilization}] \
    [format "utilization %.3f against %.2f +- 0.01, setting %.2f" $measured $target_utilization $utilization]
}
if {$target_aspect ne ""} {
  set measured [expr {$core_width / $core_height}]
  judge [expr {abs($measured - $target_aspect) <= 0.05 && $aspect_ratio == $target_aspect}] \
    [format "core %.2f x %.2f um, aspect %.3f against %.1f +- 0.05, setting %.1f" $core_width $core_height $measured $target_aspect $aspect_ratio]
}

# macros: fixed, legal, R0, where the plan puts them
set faults [macro_faults $block]
judge [expr {[llength $faults] == 0}] "macros legal [join $faults {; }]"
foreach inst [macro_insts $block] {
  judge [expr {[$inst getOrient] eq "R0"}] "[$inst getName] in [$inst getOrient]"
}
foreach {pattern rules} $target_macros {
  set found [lsearch -all -inline -glob [lmap inst [macro_insts $block] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    judge 0 "one macro matching $pattern, found [llength $found]"
    continue
  }
  set box [[$block findInst [lindex $found 0]] getBBox]
  foreach rule $rules {
    switch $rule {
      south {
        judge [expr {[$box yMin] == [$core yMin]}] [format "%s flush with the core's south edge (gap %.3f um)" $found [um [expr {[$box yMin] - [$core yMin]}]]]
      }
      north {
        set gap [um [expr {[$core yMax] - [$box yMax]}]]
        judge [expr {$gap >= 0 && $gap < $m4_pitch}] [format "%s flush with the core's north edge (gap %.3f um)" $found $gap]
      }
      spine {
        set column [[$block findInst [lindex $slices 0]] getBBox]
        set next [[$block findInst [lindex $slices 1]] getBBox]
        judge [expr {[$box xMax] < [$column xMin] && [$box yMax] <= ([$next yMin] + [$next yMax]) / 2}] \
          "$found in the spine, south of the middle of [lindex $slices 1]"
      }
    }
  }
}

# keep-outs: no rows under a macro's halo, and no row piece too short for its taps
set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
set intruders 0
set slivers 0
set shortest 1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  set shortest [expr {min($shortest, [um [$box dx]])}]
  if {[um [$box dx]] < 14.0} {
    incr slivers
  }
  foreach inst [macro_insts $block] {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] + $halo_x && [$box xMax] > [$macro xMin] - $halo_x
        && [$box yMin] < [$macro yMax] + $halo_y && [$box yMax] > [$macro yMin] - $halo_y} {
      incr intruders
    }
  }
}
judge [expr {$intruders == 0}] "rows inside macro halos: $intruders"
judge [expr {$slivers == 0}] [format "rows shorter than 14 um: %d (shortest %.2f um)" $slivers $shortest]
judge [expr {$tap_distance <= 30}] "tap distance $tap_distance um"

# pin sides and order
set placed_sides 1
set judged {}
foreach {side patterns} $target_sides {
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL" || ![string match $pattern [$bterm getName]] || [$bterm getName] in $judged} {
        continue
      }
      lappend judged [$bterm getName]
      set edges [pin_edges $block $bterm]
      if {$edges ne $side} {
        judge 0 "[$bterm getName] on [expr {$edges eq {} ? {no edge} : $edges}], planned $side"
        set placed_sides 0
      }
      set allowed $pin_layers
      if {$side eq "south"} {
        set allowed $south_pin_layers
      }
      foreach layer [pin_layers $bterm] {
        if {$layer ni $allowed} {
          judge 0 "[$bterm getName] on $layer"
          set placed_sides 0
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    judge 0 "[$bterm getName] has no pin"
    set placed_sides 0
  }
}
judge $placed_sides "every port on its planned side and layers"
if {$design eq "pdcr_slice"} {
  set order {}
  set index 0
  set gap_after -1
  foreach group $west_pins {
    if {[llength $group] == 0} {
      set gap_after [expr {$index - 1}]
      continue
    }
    foreach pattern $group {
      foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
          lappend order [list [pin_y $bterm] $index]
        }
      }
    }
    incr index
  }
  set ordered 1
  set widest 0
  set gap 0
  set sorted [lsort -integer -index 0 $order]
  foreach below [lrange $sorted 0 end-1] above [lrange $sorted 1 end] {
    lassign $below low_y low_group
    lassign $above high_y high_group
    if {$high_group < $low_group} {
      set ordered 0
    }
    if {$low_group == $gap_after && $high_group == $gap_after + 1} {
      set gap [expr {$high_y - $low_y}]
    } else {
      set widest [expr {max($widest, $high_y - $low_y)}]
    }
  }
  judge $ordered "west pins in the planned group order"
  judge [expr {$gap > 1.5 * $widest}] [format "free place for one pin after group %d (%.3f um against a pitch of at most %.3f um)" $gap_after [um $gap] [um $widest]]
}

# scan chains, followed through the buffers and inverters that repairs put in
proc chain_step {net depth} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[} [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [is_scan_flop [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> k]} {
      return [list block $inst $k]
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          set found [chain_step $out [expr {$depth - 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

set chains 0
set chain_ends {}
set on_chain [dict create]
for {set port 0} {[$block findBTerm "scan_in\[$port\]"] ne "NULL"} {incr port} {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set roots {}
  set reaches 0
  set end ""
  for {set steps 0} {$net ne "NULL" && $steps < 100000} {incr steps} {
    set step [chain_step $net 64]
    set net "NULL"
    switch [lindex $step 0] {
      flop {
        set inst [lindex $step 1]
        dict incr on_chain [$inst getName]
        lappend roots [clock_root [$inst findITerm CLK]]
        set end [$inst getName]
        set net [[$inst findITerm QN] getNet]
      }
      block {
        set inst [lindex $step 1]
        lappend roots [$inst getName]
        set end ""
        set net [[$inst findITerm "scan_out\[[lindex $step 2]\]"] getNet]
      }
      port {
        set reaches [expr {[[lindex $step 1] getName] eq "scan_out\[$port\]"}]
      }
    }
  }
  lappend chain_ends $end
  set domains [lsort -unique $roots]
  judge [expr {$reaches && [llength $domains] == 1}] "chain $port: [llength $roots] flops or blocks on [join $domains {, }], reaches scan_out\[$port\]: [expr {$reaches ? yes : no}]"
  if {$reaches} {
    incr chains
  }
}
set planned_chains [tcl::mathop::+ {*}[dict values $scan_chains]]
if {[info exists slices]} {
  incr planned_chains [expr {[llength $slices] * $slice_chains}]
}
judge [expr {$chains == $target_chains && $planned_chains == $target_chains}] "scan chains $chains, set $planned_chains, target $target_chains"
set plain 0
set twice 0
set missing 0
set exempt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_flop $master]} {
    continue
  }
  if {![is_scan_flop $master]} {
    if {[string match $scan_exempt [$inst getName]] && [regexp {^DFFASRHQN} $master]} {
      incr exempt
    } else {
      incr plain
    }
    continue
  }
  set count [expr {[dict exists $on_chain [$inst getName]] ? [dict get $on_chain [$inst getName]] : 0}]
  if {$count == 0} {
    incr missing
  } elseif {$count > 1} {
    incr twice
  }
}
judge [expr {$plain == 0}] "flops without scan: $plain (reset synchronizer flops set aside: $exempt)"
judge [expr {$missing == 0 && $twice == 0}] "scan flops on no chain: $missing, on two: $twice"
set pairs [synchronizer_pairs $block $synchronizer_stages]
set ends_on_first 0
foreach end $chain_ends {
  if {[dict exists $pairs $end]} {
    incr ends_on_first
  }
}
judge [expr {$ends_on_first == 0}] "chains that end on a synchronizer's first stage: $ends_on_first"
set unreset [llength [lsearch -all -not [lmap end $chain_ends {expr {$end eq "" || [string match $reset_registers $end]}}] 1]]
judge [expr {$unreset == 0}] "chains that end on a register without a reset: $unreset"

if {$design eq "pdcr_top"} {
  source $flow/check_top_floorplan.tcl
}

puts "$misses misses"
if {$misses > 0} {
  exit 1
}
