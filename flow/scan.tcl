proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[1-3])_(ASAP7_75t_\w+)$} $master_name -> edge drive flavour]} {
    return "SDF$edge${drive}_$flavour"
  }
  return ""
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF} $master_name]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [$inst getBlock]
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# swap every plain flop for its mux-D twin, keeping its name and wiring; flops with an
# asynchronous reset have no twin and are allowed only where the exempt pattern names them
proc scan_swap_flops {block scan_enable exempt} {
  set db [ord::get_db]
  set enable_net [port_net $block $scan_enable]
  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_flop $master_name] || [is_scan_flop $master_name]} {
      continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      if {!([regexp {^DFFASRHQN} $master_name] && $exempt ne "" && [string match $exempt [$inst getName]])} {
        lappend refused "[$inst getName] ($master_name)"
      }
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $inst setLocation {*}$location
      $inst setOrient $orientation
      $inst setPlacementStatus $status
    }
    incr swapped
  }
  if {[llength $refused] > 0} {
    error "flops without a scan twin: [join $refused {, }]"
  }
  return $swapped
}

# follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

proc scan_flops_by_clock {block} {
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]]} {
      dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
  }
  return $domains
}

# first and second stages of the synchronizer wrappers, paired by their register names
proc synchronizer_pairs {block stages} {
  lassign $stages first second
  set pairs [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_flop [[$inst getMaster] getName]] || [string first ".$first" $name] < 0} {
      continue
    }
    set at [string last ".$first" $name]
    set partner [$block findInst [string replace $name $at [expr {$at + [string length $first]}] ".$second"]]
    dict set pairs $name [expr {$partner eq "NULL" ? "" : $partner}]
  }
  return $pairs
}

# order flops in bands across the core, west to east and back, put each synchronizer's second
# stage right behind its first, then cut into chains of equal length, never just after a first stage
proc scan_order {flops chain_count band_height pairs} {
  set keyed {}
  set seconds {}
  dict for {first second} $pairs {
    if {$second ne ""} {
      lappend seconds [$second getName]
    }
  }
  foreach inst $flops {
    if {[$inst getName] in $seconds} {
      continue
    }
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    if {$band % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $band $x $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    lappend ordered $inst
    if {[dict exists $pairs [$inst getName]] && [dict get $pairs [$inst getName]] ne ""} {
      lappend ordered [dict get $pairs [$inst getName]]
    }
  }
  if {[llength $ordered] != [llength $flops]} {
    error "a synchronizer's second stage is on another clock than its first"
  }
  set chains {}
  set total [llength $ordered]
  set first 0
  for {set k 1} {$k <= $chain_count} {incr k} {
    set last [expr {$k * $total / $chain_count - 1}]
    while {$last < $total - 1 && [dict exists $pairs [[lindex $ordered $last] getName]]} {
      incr last
    }
    lappend chains [lrange $ordered $first $last]
    set first [expr {$last + 1}]
  }
  return $chains
}

# end a chain on the register with a reset nearest its end, so that scan_out is known after reset
# as the RTL's tie is; synchronizer stages stay where they are
proc end_on_reset {chain reset_pattern pairs} {
  set seconds {}
  dict for {first second} $pairs {
    if {$second ne ""} {
      lappend seconds [$second getName]
    }
  }
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $chain $index] getName]
    if {[string match $reset_pattern $name] && ![dict exists $pairs $name] && $name ni $seconds} {
      return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
  }
  error "no register with a reset on the chain that ends at [[lindex $chain end] getName]"
}

# remove the cells that only drove a net now taken over, such as the tie of a scan output
proc remove_dead_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set loaded 0
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    set inputs {}
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
        lappend inputs [$in getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        remove_dead_drivers $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# wire one chain: scan_in port, SI through QN from flop to flop, last QN to the scan_out port, in
# place of the RTL's tie
proc scan_stitch {block scan_in scan_out chain} {
  set previous [port_net $block $scan_in]
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst QN]
  }
  set bterm [$block findBTerm $scan_out]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    remove_dead_drivers $old
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $previous
}

# chain lengths and ends, for the log
proc report_scan_chains {block ports} {
  foreach {scan_in scan_out} $ports {
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    set inst ""
    while {$net ne "NULL"} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set inst [$iterm getInst]
          set next [[$inst findITerm QN] getNet]
        }
      }
      if {$next eq "NULL"} {
        break
      }
      incr length
      set net $next
      if {$length > 100000} {
        error "scan chain from $scan_in does not end"
      }
    }
    set ends [expr {$net ne "NULL" && [lsearch -exact [lmap b [$net getBTerms] {$b getName}] $scan_out] >= 0}]
    puts [format "scan chain %-14s %6d flops  reaches %s: %s" $scan_in $length $scan_out [expr {$ends ? "yes" : "no"}]]
  }
}

# the flop whose QN reaches a scan flop's SI through buffers and inverters, or "" where a port drives it
proc scan_source {si} {
  set net [$si getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "scan input [[$si getInst] getName]/SI is not connected"
    }
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan input [[$si getInst] getName]/SI has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      error "scan input [[$si getInst] getName]/SI is driven through $master"
    }
    set net [buffer_input_net $inst]
  }
  error "scan input [[$si getInst] getName]/SI is behind too many buffers"
}

proc buffer_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# the chains as lists of flops from the scan inputs, traced through buffers and inverters
proc scan_chains {block} {
  set next [dict create]
  set starts {}
  set flops 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop [[$inst getMaster] getName]]} {
      continue
    }
    incr flops
    set source [scan_source [$inst findITerm SI]]
    if {$source eq ""} {
      lappend starts $inst
    } elseif {[dict exists $next [$source getName]]} {
      error "[$source getName] feeds two scan inputs"
    } else {
      dict set next [$source getName] $inst
    }
  }
  set chains {}
  set count 0
  foreach inst $starts {
    set chain [list $inst]
    while {[dict exists $next [$inst getName]]} {
      set inst [dict get $next [$inst getName]]
      lappend chain $inst
    }
    incr count [llength $chain]
    lappend chains $chain
  }
  if {$count != $flops} {
    error "scan chains hold $count of $flops scan flops"
  }
  return $chains
}

# a chain's flops grouped by the clock net at their pins, the nets in the order in which the chain
# first reaches them and the flops of a net in their order on the chain; a synchronizer's second
# stage stays right behind its first, and the first and last flops stay where they are
proc order_by_clock_net {chain pairs} {
  set seconds {}
  dict for {first second} $pairs {
    if {$second ne ""} {
      lappend seconds [$second getName]
    }
  }
  set last [lindex $chain end]
  set groups [dict create]
  foreach inst [lrange $chain 0 end-1] {
    set name [$inst getName]
    if {$name in $seconds} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $pairs $name] && [dict get $pairs $name] ne ""} {
      lappend unit [dict get $pairs $name]
    }
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] {*}$unit
  }
  set ordered [concat {*}[dict values $groups] [list $last]]
  if {[llength $ordered] != [llength $chain]} {
    error "a synchronizer stage of the chain from [[lindex $chain 0] getName] is not beside its partner"
  }
  return $ordered
}

# take out buffers and inverters that drive nothing any more, up to the first other cell
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return
    }
    set input [buffer_input_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# after the clock tree, neighbours on a chain that hang on different clock nets differ by the tree's
# skew, which hold repair pays for with buffers: each chain is stitched again in the order of
# order_by_clock_net, from each flop's QN straight to the next SI; returns the number of changed links
proc scan_restitch_by_clock_net {block pairs} {
  set changed 0
  set links 0
  foreach chain [scan_chains $block] {
    set ordered [order_by_clock_net $chain $pairs]
    set previous [lindex $ordered 0]
    foreach inst [lrange $ordered 1 end] {
      incr links
      set si [$inst findITerm SI]
      if {[scan_source $si] ne $previous} {
        set old [$si getNet]
        $si disconnect
        $si connect [output_net $previous QN]
        remove_unloaded_buffers $old
        incr changed
      }
      set previous $inst
    }
  }
  set after [scan_chains $block]
  puts "scan chains stitched again by clock net: $changed of $links links changed, [llength $after] chains"
  return $changed
}
