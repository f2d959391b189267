# Spare gates for later metal changes: clusters of small gates spread over the core on a regular
# grid, outside the macros, each cluster with its inputs on one tie-low cell of its own. They are
# created after the first global placement, marked do-not-touch so that repair neither removes nor
# resizes them, and legalized with the rest. Spare flops are left out: a flop that an ECO needs is
# added on an existing clock leaf and scan chain.

# the gates of one cluster; the tie cell comes on top
set spare_cluster {INVx1 INVx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI21x1 XOR2x1 BUFx2}
set spare_flavour L

proc spare_master {name} {
  global spare_flavour
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_${spare_flavour}]
  if {$master eq "NULL"} {
    error "spare gates: no cell ${name}_ASAP7_75t_${spare_flavour}"
  }
  return $master
}

# standard cells of the level, without taps, fill and macros
proc logic_cell_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    incr count
  }
  return $count
}

# the places of the macros and blocks, widened by the halo, as {x0 y0 x1 y1} in database units
proc macro_keepouts {block halo} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# places on a grid over the free core, as many as asked or, where macros take grid points, the
# grid is made finer until enough are free
proc spare_sites {block wanted halo} {
  set core [$block getCoreArea]
  set keepouts [macro_keepouts $block $halo]
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  set columns [expr {max(1, int(ceil(sqrt($wanted * double($width) / $height))))}]
  while {1} {
    set rows [expr {max(1, int(ceil(double($wanted) / $columns)))}]
    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + int(($column + 0.5) * $width / $columns)}]
        set y [expr {[$core yMin] + int(($row + 0.5) * $height / $rows)}]
        if {![inside_any $x $y $keepouts]} {
          lappend sites [list $x $y]
        }
      }
    }
    if {[llength $sites] >= $wanted} {
      break
    }
    incr columns
  }
  # keep the wanted number, taken evenly from the free places
  set step [expr {double([llength $sites]) / $wanted}]
  set chosen {}
  for {set i 0} {$i < $wanted} {incr i} {
    lappend chosen [lindex $sites [expr {int($i * $step)}]]
  }
  return $chosen
}

# about share of the level's cells as spare gates; returns the number of cells added
proc add_spare_gates {block share halo_um} {
  global spare_cluster
  set dbu [$block getDbUnitsPerMicron]
  set cells [logic_cell_count $block]
  set per_cluster [expr {[llength $spare_cluster] + 1}]
  set clusters [expr {max(1, int(round($share * $cells / $per_cluster)))}]
  set tie_master [spare_master TIELOx1]
  set added 0
  set index 0
  foreach site [spare_sites $block $clusters [expr {round($halo_um * $dbu)}]] {
    lassign $site x y
    set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
    set net [odb::dbNet_create $block spare_${index}_low]
    [$tie findITerm L] connect $net
    set members [list $tie]
    set gate 0
    foreach name $spare_cluster {
      set inst [odb::dbInst_create $block [spare_master $name] spare_${index}_$gate]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      lappend members $inst
      incr gate
    }
    foreach inst $members {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr added
    }
    $net setDoNotTouch 1
    incr index
  }
  puts [format "spare gates: %d clusters of %d cells, %d cells, %.2f%% of %d" \
    $index $per_cluster $added [expr {100.0 * $added / $cells}] $cells]
  return $added
}

# the spare cells by name, for checks
proc spare_insts {block} {
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }
  return $spares
}
