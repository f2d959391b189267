# Nets of the routed database and of the netlist synthesized from the changed RTL are told apart by the
# words that they take over the same random states of registers, ports and macro outputs, since the two
# share the names of registers alone.

set eco_width 2048
set eco_mask [expr {(1 << $eco_width) - 1}]
set eco_seed 7
set eco_spare_families {INV NAND2 NOR2 AOI22 OAI21 XOR2 BUF}
set eco_spare_reach 10.0
interp recursionlimit {} 20000

# names without Verilog's escapes and the database's escaped brackets
proc eco_plain {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  return [string map {\\ {}} $name]
}

# a register by its name without the suffix that synthesis gives its kind of flop
proc eco_register_key {name} {
  regsub {\$_[A-Za-z0-9_]*$} [eco_plain $name] {} name
  return $name
}

# cell family without size and threshold voltage, such as NAND2 or AOI22
proc eco_family {master} {
  regsub {x[0-9p]+(f)?_ASAP7_75t_[A-Z]+$} $master {} family
  return $family
}

# netlist reading

proc eco_bits {text widths} {
  set text [string trim $text]
  if {$text eq ""} {
    return {}
  }
  if {[string index $text 0] eq "\{"} {
    set bits {}
    foreach part [split [string range $text 1 end-1] ,] {
      lappend bits {*}[eco_bits $part $widths]
    }
    return $bits
  }
  if {[regexp {^[0-9]+'b([01]+)$} $text -> value]} {
    return [lmap bit [split $value {}] {string cat "<constant$bit>"}]
  }
  set name [eco_plain $text]
  if {[string index $text 0] ne "\\" && [dict exists $widths $name]} {
    lassign [dict get $widths $name] msb lsb
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set bits {}
    for {set index $msb} {$index != $lsb + $step} {incr index $step} {
      lappend bits "$name\[$index\]"
    }
    return $bits
  }
  return [list $name]
}

# a flat gate-level netlist as side $side: masters, pin connections and ports
proc eco_read_netlist {side file} {
  upvar #0 eco_master_$side master eco_pins_$side pins eco_port_$side port eco_port_net_$side port_net
  array unset master
  array unset pins
  array unset port
  array unset port_net
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all -line {//.*$} $text {} text

  set widths [dict create]
  set aliases [dict create]
  set cells {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    regsub {^endmodule\s*} $statement {} statement
    if {$statement eq "" || [string match "module *" $statement]} {
      continue
    }
    if {[regexp {^(input|output|inout|wire)\s+(?:\[(-?[0-9]+):(-?[0-9]+)\]\s*)?(.*)$} $statement -> kind msb lsb names]} {
      foreach name [split $names ,] {
        set name [eco_plain $name]
        if {$msb ne ""} {
          dict set widths $name [list $msb $lsb]
        }
        if {$kind ne "wire"} {
          foreach bit [eco_bits $name $widths] {
            set port($bit) $kind
            set port_net($bit) $bit
          }
        }
      }
      continue
    }
    if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
      foreach to [eco_bits $left $widths] from [eco_bits $right $widths] {
        dict set aliases $to $from
      }
      continue
    }
    if {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} {
      lappend cells [list $cell [eco_plain $name] $body]
      continue
    }
    error "netlist $file: cannot read '[string range $statement 0 80]'"
  }

  foreach item $cells {
    lassign $item cell name body
    set master($name) $cell
    set connections {}
    foreach {- pin text} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)} $body] {
      set bits [eco_bits $text $widths]
      if {[llength $bits] == 1} {
        lappend connections $pin [eco_alias $aliases [lindex $bits 0]]
        continue
      }
      set index [llength $bits]
      foreach bit $bits {
        incr index -1
        lappend connections "$pin\[$index\]" [eco_alias $aliases $bit]
      }
    }
    set pins($name) $connections
  }
  foreach name [array names port] {
    set port_net($name) [eco_alias $aliases $name]
  }
  eco_index $side
}

proc eco_alias {aliases net} {
  for {set depth 0} {[dict exists $aliases $net] && $depth < 100} {incr depth} {
    set net [dict get $aliases $net]
  }
  return $net
}

# the database's block as side $side, with the database's own names
proc eco_read_block {side block} {
  upvar #0 eco_master_$side master eco_pins_$side pins eco_port_$side port eco_port_net_$side port_net
  array unset master
  array unset pins
  array unset port
  array unset port_net
  foreach inst [$block getInsts] {
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$net getName]
      }
    }
    if {[llength $connections] > 0} {
      set master([$inst getName]) [[$inst getMaster] getName]
      set pins([$inst getName]) $connections
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
      continue
    }
    set port([$bterm getName]) [string tolower [$bterm getIoType]]
    set port_net([$bterm getName]) [[$bterm getNet] getName]
  }
  eco_index $side
}

# the driver of every net
proc eco_index {side} {
  upvar #0 eco_master_$side master eco_pins_$side pins eco_port_$side port eco_port_net_$side port_net
  upvar #0 eco_driver_$side driver eco_sig_$side sig
  array unset driver
  array unset sig
  foreach name [array names pins] {
    foreach {pin net} $pins($name) {
      if {[eco_pin_direction $master($name) $pin] eq "OUTPUT"} {
        set driver($net) [list cell $name $pin]
      }
    }
  }
  foreach name [array names port] {
    if {$port($name) eq "input"} {
      set driver($port_net($name)) [list port $name]
    }
  }
  foreach value {0 1} {
    set driver(<constant$value>) [list constant $value]
  }
}

# cell library

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell or block $name in the libraries"
  }
  return $master
}

proc eco_pin_direction {master_name pin} {
  global eco_directions
  if {![info exists eco_directions($master_name)]} {
    set directions [dict create]
    foreach mterm [[eco_master $master_name] getMTerms] {
      dict set directions [$mterm getName] [$mterm getIoType]
    }
    set eco_directions($master_name) $directions
  }
  set directions $eco_directions($master_name)
  if {[dict exists $directions $pin]} {
    return [dict get $directions $pin]
  }
  return INPUT
}

# kind of a cell: flop, gate (clock gate), logic, or opaque for blocks, macros and cells without a function
proc eco_kind {master_name} {
  global eco_kinds
  if {[info exists eco_kinds($master_name)]} {
    return $eco_kinds($master_name)
  }
  set master [eco_master $master_name]
  if {[$master isBlock]} {
    set kind opaque
  } elseif {[regexp {^(DFF|SDF)} $master_name]} {
    set kind flop
  } elseif {[regexp {^ICG} $master_name]} {
    set kind gate
  } else {
    set kind logic
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT" && [eco_function $master_name [$mterm getName]] eq ""} {
        set kind opaque
      }
    }
  }
  set eco_kinds($master_name) $kind
  return $kind
}

# an output's Liberty function as a procedure over words of the inputs, named by the procedure's
# arguments; empty where the library gives none
proc eco_function {master_name pin} {
  global eco_functions eco_mask
  set key $master_name/$pin
  if {[info exists eco_functions($key)]} {
    return $eco_functions($key)
  }
  set pins [get_lib_pins -quiet */$master_name/$pin]
  set text ""
  if {[llength $pins] > 0} {
    set text [get_property [lindex $pins 0] function]
  }
  if {$text eq "" || [regexp {IQ} $text]} {
    set eco_functions($key) ""
    return ""
  }
  set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text]]
  set body [string map {! ~ * & + |} $text]
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $body {$\1} body
  regsub -all {(^|[^A-Za-z0-9_$])1([^A-Za-z0-9_]|$)} $body {\1-1\2} body
  set name ::eco_fn::$key
  proc $name $inputs "expr {($body) & \$::eco_mask}"
  set eco_functions($key) [list $name $inputs]
  return $eco_functions($key)
}
namespace eval eco_fn {}

# simulation

# the random word of a leaf: a register's state, an input port, a macro's or clock gate's output; the
# same leaf has the same word on both sides
proc eco_leaf {key} {
  global eco_leaves eco_width eco_mask
  if {![info exists eco_leaves($key)]} {
    set value 0
    for {set bits 0} {$bits < $eco_width} {incr bits 30} {
      set value [expr {($value << 30) | int(rand() * (1 << 30))}]
    }
    set eco_leaves($key) [expr {$value & $eco_mask}]
  }
  return $eco_leaves($key)
}

# the word of a net, evaluated from its leaves without recursion, since adder chains run deep
proc eco_signature {side net} {
  upvar #0 eco_sig_$side sig eco_driver_$side driver eco_master_$side master eco_pins_$side pins
  global eco_mask
  if {[info exists sig($net)]} {
    return $sig($net)
  }
  set stack [list $net]
  set visits 0
  while {[llength $stack] > 0} {
    set current [lindex $stack end]
    if {[info exists sig($current)]} {
      set stack [lreplace $stack[set stack {}] end end]
      continue
    }
    if {[incr visits] > 10000000} {
      error "simulation of $side does not end at $net: a loop"
    }
    if {![info exists driver($current)]} {
      set sig($current) [eco_leaf "undriven:$side:$current"]
      continue
    }
    lassign $driver($current) kind name pin
    if {$kind eq "port"} {
      set sig($current) [eco_leaf "port:$name"]
      continue
    }
    if {$kind eq "constant"} {
      set sig($current) [expr {$name ? $eco_mask : 0}]
      continue
    }
    set cell $master($name)
    switch [eco_kind $cell] {
      flop {
        set state [eco_leaf "register:[eco_register_key $name]"]
        set sig($current) [expr {$pin eq "QN" ? ~$state & $eco_mask : $state}]
        continue
      }
      gate {
        set sig($current) [eco_leaf "gate:[eco_plain $name]"]
        continue
      }
      opaque {
        set sig($current) [eco_leaf "output:[eco_plain $name]/$pin"]
        continue
      }
    }
    lassign [eco_function $cell $pin] procedure inputs
    set connected [dict create {*}$pins($name)]
    set values {}
    set missing {}
    foreach input $inputs {
      if {![dict exists $connected $input]} {
        lappend values 0
        continue
      }
      set input_net [dict get $connected $input]
      if {[info exists sig($input_net)]} {
        lappend values $sig($input_net)
      } else {
        lappend missing $input_net
      }
    }
    if {[llength $missing] > 0} {
      if {[llength $stack] > 200000} {
        error "simulation of $side: a loop through $name"
      }
      lappend stack {*}$missing
      continue
    }
    set sig($current) [$procedure {*}$values]
  }
  return $sig($net)
}

# the points that a change can reach: register, clock gate, macro and block inputs, and output ports;
# scan connections are left out, since the chains follow the layout
proc eco_endpoints {side} {
  upvar #0 eco_master_$side master eco_pins_$side pins eco_port_$side port eco_port_net_$side port_net
  set points [dict create]
  foreach name [array names pins] {
    set kind [eco_kind $master($name)]
    foreach {pin net} $pins($name) {
      if {[eco_pin_direction $master($name) $pin] eq "OUTPUT"} {
        continue
      }
      switch $kind {
        flop {
          if {$pin eq "CLK"} {
            dict set points "clock:[eco_register_key $name]" [list $net $name $pin]
          } elseif {$pin ni {SE SI}} {
            dict set points "register:[eco_register_key $name]/$pin" [list $net $name $pin]
          }
        }
        gate {
          if {$pin eq "CLK"} {
            dict set points "clock:[eco_plain $name]" [list $net $name $pin]
          } elseif {$pin ne "SE"} {
            dict set points "gate:[eco_plain $name]/$pin" [list $net $name $pin]
          }
        }
        opaque {
          if {![string match scan_in* $pin]} {
            dict set points "input:[eco_plain $name]/$pin" [list $net $name $pin]
          }
        }
      }
    }
  }
  foreach name [array names port] {
    if {$port($name) eq "output" && ![string match scan_out* $name]} {
      dict set points "output:$name" [list $port_net($name) "" $name]
    }
  }
  return $points
}

# endpoints of the new netlist whose words differ from the database's, and those that it alone has
proc eco_compare {new old} {
  set new_points [eco_endpoints $new]
  set old_points [eco_endpoints $old]
  set changed {}
  set added {}
  dict for {key point} $new_points {
    if {![dict exists $old_points $key]} {
      lappend added $key
    } elseif {[eco_signature $new [lindex $point 0]] != [eco_signature $old [lindex [dict get $old_points $key] 0]]} {
      lappend changed $key
    }
  }
  set removed {}
  dict for {key point} $old_points {
    if {![dict exists $new_points $key]} {
      lappend removed $key
    }
  }
  return [list $new_points $old_points [lsort $changed] [lsort $added] [lsort $removed]]
}

proc eco_ones {value} {
  return [string length [string map {0 {}} [format %llb $value]]]
}

# a word that toggles often enough to tell nets apart by it
proc eco_lively {value} {
  global eco_width
  set ones [eco_ones $value]
  return [expr {$ones >= $eco_width / 64 && $ones <= $eco_width - $eco_width / 64}]
}

# edits of the database

set eco_cells {}
set eco_nets {}
set eco_serial 0

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_new_net {} {
  global eco_serial eco_nets
  set block [eco_block]
  while {[$block findNet "eco_net_$eco_serial"] ne "NULL"} {
    incr eco_serial
  }
  set net [odb::dbNet_create $block "eco_net_$eco_serial"]
  lappend eco_nets [$net getName]
  return $net
}

proc eco_new_cell {master_name {name ""}} {
  global eco_serial eco_cells
  set block [eco_block]
  if {$name eq ""} {
    while {[$block findInst "eco_cell_$eco_serial"] ne "NULL"} {
      incr eco_serial
    }
    set name "eco_cell_$eco_serial"
  }
  set inst [odb::dbInst_create $block [eco_master $master_name] $name]
  if {$inst eq "NULL"} {
    error "cannot make cell $name of $master_name"
  }
  lappend eco_cells [$inst getName]
  return $inst
}

# a net that an edit touched, whose wires are routed again
proc eco_touch {net} {
  global eco_nets
  if {$net ne "NULL"} {
    lappend eco_nets [$net getName]
  }
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [eco_new_net]
    eco_connect $inst $pin $net
  }
  return $net
}

proc eco_inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# where a net is driven: its driving cell, or the pin of its port
proc eco_driver_xy {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] isPlaced]} {
    return [eco_inst_xy [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return {}
}

# the database's nets by their words, where they toggle enough to be told apart
proc eco_index_words {side block} {
  upvar #0 eco_driver_$side driver eco_by_word by_word
  array unset by_word
  foreach name [lsort [array names driver]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set value [eco_signature $side $name]
    if {[eco_lively $value]} {
      lappend by_word($value) $name
    }
  }
}

proc eco_add_word {net value} {
  global eco_by_word
  lappend eco_by_word($value) [$net getName]
}

# of the database's nets with this word, the one driven nearest the place given; a net straight from a
# port comes last, since the port's buffer is its only load
proc eco_nearest {value near} {
  global eco_by_word
  if {![info exists eco_by_word($value)]} {
    return ""
  }
  set block [eco_block]
  set best ""
  set best_cost ""
  foreach name $eco_by_word($value) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set cost 0.0
    if {[llength [$net getBTerms]] > 0} {
      set cost 1e12
    }
    set at [eco_driver_xy $net]
    if {[llength $near] == 2 && [llength $at] == 2} {
      set cost [expr {$cost + abs([lindex $at 0] - [lindex $near 0]) + abs([lindex $at 1] - [lindex $near 1])}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# the database's net for a net of the new netlist: one with its word, an inverter of one with the
# inverse word, or the netlist's own cell, built in the database with its inputs in turn
proc eco_realize {net near} {
  global eco_made eco_built eco_mask eco_inverter eco_master_new eco_pins_new eco_driver_new
  if {[info exists eco_made($net)]} {
    return $eco_made($net)
  }
  set value [eco_signature new $net]
  if {[eco_lively $value]} {
    set found [eco_nearest $value $near]
    if {$found ne ""} {
      return [set eco_made($net) $found]
    }
    set found [eco_nearest [expr {~$value & $eco_mask}] $near]
    if {$found ne ""} {
      set inst [eco_new_cell $eco_inverter]
      eco_connect $inst A $found
      set output [eco_output_net $inst Y]
      eco_add_word $output $value
      return [set eco_made($net) $output]
    }
  }
  if {![info exists eco_driver_new($net)]} {
    error "net $net of the new netlist has no driver"
  }
  lassign $eco_driver_new($net) kind name pin
  set block [eco_block]
  switch $kind {
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "the database has no port $name"
      }
      return [set eco_made($net) [$bterm getNet]]
    }
    constant {
      set inst [eco_new_cell [expr {$name ? $::eco_tie_high : $::eco_tie_low}]]
      return [set eco_made($net) [eco_output_net $inst [expr {$name ? "H" : "L"}]]]
    }
  }
  set master_name $eco_master_new($name)
  if {[eco_kind $master_name] ne "logic"} {
    error "net $net comes from [eco_kind $master_name] $name, which the database lacks"
  }
  if {[info exists eco_built($name)]} {
    set inst $eco_built($name)
  } else {
    set inst [eco_new_cell $master_name]
    set eco_built($name) $inst
    foreach {input input_net} $eco_pins_new($name) {
      if {[eco_pin_direction $master_name $input] ne "OUTPUT"} {
        eco_connect $inst $input [eco_realize $input_net $near]
      }
    }
  }
  set output [eco_output_net $inst $pin]
  eco_add_word $output $value
  return [set eco_made($net) $output]
}

# the pin that takes the new logic: an endpoint's pin, or the input of the buffers in front of it, so
# that hold buffers stay where repair put them
proc eco_entry {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
      return $iterm
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $iterm
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      return $iterm
    }
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set input $candidate
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return $iterm
    }
    set iterm $input
  }
  return $iterm
}

# removes the logic that drives nothing any more, cell by cell towards the registers
proc eco_sweep {net} {
  global eco_cells
  set block [eco_block]
  set pending [list [$net getName]]
  while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending end]]
    set pending [lreplace $pending[set pending {}] end end]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || [eco_kind [[$inst getMaster] getName]] ne "logic"} {
      continue
    }
    set busy 0
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $other
        foreach load [$other getITerms] {
          if {[$load isInputSignal]} {
            set busy 1
          }
        }
        if {[llength [$other getBTerms]] > 0} {
          set busy 1
        }
      } else {
        lappend inputs $other
      }
    }
    if {$busy} {
      continue
    }
    set eco_cells [lsearch -all -inline -not -exact $eco_cells [$inst getName]]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
    foreach input $inputs {
      eco_touch $input
      lappend pending [$input getName]
    }
  }
}

# new registers

set eco_inverter INVx1_ASAP7_75t_R
set eco_scan_flop SDFHx1_ASAP7_75t_R
set eco_tie_low TIELOx1_ASAP7_75t_R
set eco_tie_high TIEHIx1_ASAP7_75t_R

proc eco_database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# a register that the new netlist adds, under its name there, as a scan flop whose clock and chain
# come once its place is known
proc eco_add_register {name master_name} {
  global eco_mask
  set inst [eco_new_cell $master_name [eco_database_name $name]]
  set output [eco_output_net $inst QN]
  eco_add_word $output [expr {~[eco_leaf "register:[eco_register_key $name]"] & $eco_mask}]
  return $inst
}

# of the database's registers whose clock pin has this word, so the same clock gate, the nearest
proc eco_clock_neighbour {word near} {
  global eco_master_old eco_pins_old
  set block [eco_block]
  set best ""
  set best_distance ""
  foreach name [array names eco_pins_old] {
    if {[eco_kind $eco_master_old($name)] ne "flop"} {
      continue
    }
    set clock [dict get $eco_pins_old($name) CLK]
    if {[eco_signature old $clock] != $word} {
      continue
    }
    set inst [$block findInst $name]
    lassign [eco_inst_xy $inst] x y
    set distance [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register of the database has the clock that a new register needs"
  }
  return $best
}

# a new register on its neighbour's clock leaf, and in a chain between two flops of that leaf that
# follow each other, the nearest such pair
proc eco_join_clock_and_chain {inst neighbour} {
  set leaf [[$neighbour findITerm CLK] getNet]
  $inst swapMaster [$neighbour getMaster]
  eco_connect $inst CLK $leaf
  lassign [eco_inst_xy $neighbour] x y
  set best ""
  set best_distance ""
  foreach iterm [$leaf getITerms] {
    set next [$iterm getInst]
    if {$next eq $inst || ![is_scan_flop [[$next getMaster] getName]]} {
      continue
    }
    set previous [scan_source [$next findITerm SI]]
    if {$previous eq "" || [[$previous findITerm CLK] getNet] ne $leaf} {
      continue
    }
    lassign [eco_inst_xy $previous] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $next
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no two flops of one chain follow each other on clock net [$leaf getName]"
  }
  set scan_input [[$best findITerm SI] getNet]
  eco_connect $inst SI $scan_input
  eco_connect $best SI [eco_output_net $inst QN]
  eco_connect $inst SE [[$best findITerm SE] getNet]
  return [list [[scan_source [$inst findITerm SI]] getName] [$best getName]]
}

# places

# what pulls a new cell: the drivers of its inputs and the loads of its outputs, as fixed points or
# as other new cells
proc eco_pulls {inst new} {
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set others {}
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend others [$load getInst]
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend fixed [list $x $y]
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend others [$driver getInst]
      } else {
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found x y
          if {$found} {
            lappend fixed [list $x $y]
          }
        }
      }
    }
    foreach other $others {
      if {[dict exists $new [$other getName]]} {
        lappend moving [$other getName]
      } elseif {[$other isPlaced]} {
        lappend fixed [eco_inst_xy $other]
      }
    }
  }
  return [list $fixed $moving]
}

# each new cell at the mean of what pulls it, found by repeated averaging
proc eco_estimate_places {names {held {}}} {
  set block [eco_block]
  set core [$block getCoreArea]
  set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  set new [dict create]
  foreach name $names {
    dict set new $name 1
  }
  set places [dict create]
  set pulls [dict create]
  foreach name $names {
    if {[dict exists $held $name]} {
      dict set places $name [dict get $held $name]
      continue
    }
    lassign [eco_pulls [$block findInst $name] $new] fixed moving
    dict set pulls $name [list $fixed $moving]
    dict set places $name [eco_mean $fixed $middle]
  }
  for {set round 0} {$round < 40} {incr round} {
    dict for {name pull} $pulls {
      lassign $pull fixed moving
      set points $fixed
      foreach other $moving {
        lappend points [dict get $places $other]
      }
      dict set places $name [eco_mean $points [dict get $places $name]]
    }
  }
  return $places
}

proc eco_mean {points fallback} {
  if {[llength $points] == 0} {
    return $fallback
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# spare gates: a new cell of a spare's function takes the nearest unused spare within reach instead
proc eco_free_spares {} {
  set spares {}
  foreach inst [spare_insts [eco_block]] {
    if {![$inst isDoNotTouch] || [regexp {^TIE} [[$inst getMaster] getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      lappend spares $inst
    }
  }
  return $spares
}

proc eco_use_spares {places reach} {
  global eco_spare_families eco_cells
  set block [eco_block]
  set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set free [eco_free_spares]
  set used {}
  dict for {name place} $places {
    set inst [$block findInst $name]
    set family [eco_family [[$inst getMaster] getName]]
    if {$family ni $eco_spare_families || [eco_kind [[$inst getMaster] getName]] ne "logic"} {
      continue
    }
    set best ""
    set best_distance ""
    foreach spare $free {
      if {[eco_family [[$spare getMaster] getName]] ne $family} {
        continue
      }
      lassign [eco_inst_xy $spare] x y
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
        set best $spare
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    set free [lsearch -all -inline -not -exact $free $best]
    eco_take_spare $inst $best
    lappend used [list $name [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  return $used
}

# the spare's inputs leave its tie cell, which is do-not-touch like the spare, for the new cell's nets
proc eco_take_spare {inst spare} {
  global eco_cells eco_spares_used
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $held
      eco_touch $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set eco_cells [lsearch -all -inline -not -exact $eco_cells $name]
  foreach {pin net} $connections {
    eco_connect $spare $pin $net
  }
  lappend eco_spares_used [$spare getName]
}
set eco_spares_used {}

# new cells at their places, legalized with every other cell locked where it stands
proc eco_legalize {places} {
  set block [eco_block]
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [expr {[lindex $place 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  set locked {}
  set movable [dict create]
  foreach name $::eco_cells {
    dict set movable $name 1
  }
  foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# places of every cell, to count those that moved
proc eco_places {} {
  set places [dict create]
  foreach inst [[eco_block] getInsts] {
    if {[$inst isPlaced]} {
      dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

proc eco_moved {before} {
  set moved {}
  set removed {}
  set block [eco_block]
  dict for {name place} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend removed $name
    } elseif {[concat [$inst getLocation] [$inst getOrient]] ne $place} {
      lappend moved $name
    }
  }
  return [list $moved $removed]
}

# wires of every net that an edit touched, which the incremental route then lays again
proc eco_clear_wires {} {
  global eco_nets
  set block [eco_block]
  set cleared 0
  foreach name [lsort -unique $eco_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# the functional patch: the registers that the new netlist adds, the logic of every changed or added
# endpoint, and the sweep of what then drives nothing; returns the new registers with their clock words.
# Without a scan flop given, as in a netlist that is not placed, a new register keeps its own cell and
# takes its clock by its word like any other net
proc eco_apply {new_points old_points changed added} {
  global eco_scan_flop eco_master_new
  set block [eco_block]
  set registers {}
  foreach key $added {
    if {[regexp {^register:(.*)/D$} $key -> register]} {
      lassign [dict get $new_points $key] net name
      set clock [lindex [dict get $new_points "clock:$register"] 0]
      if {$eco_scan_flop eq ""} {
        set inst [eco_add_register $name $eco_master_new($name)]
        eco_connect $inst CLK [eco_realize $clock {}]
      } else {
        set inst [eco_add_register $name $eco_scan_flop]
        dict set registers [$inst getName] [eco_signature new $clock]
      }
    } elseif {![regexp {^(clock:|input:)} $key]} {
      error "the new netlist adds $key, which the patch cannot make"
    }
  }

  set points {}
  foreach key $changed {
    if {[string match clock:* $key] || [string match output:* $key]} {
      error "the patch cannot change $key"
    }
    lassign [dict get $old_points $key] - name pin
    set inst [$block findInst $name]
    lappend points [list [lindex [dict get $new_points $key] 0] [$inst findITerm $pin] [eco_inst_xy $inst]]
  }
  foreach key $added {
    if {[string match clock:* $key]} {
      continue
    }
    lassign [dict get $new_points $key] net name pin
    set inst [$block findInst [eco_database_name $name]]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "the database has no pin for $key"
    }
    set near [expr {[$inst isPlaced] ? [eco_inst_xy $inst] : {}}]
    lappend points [list $net [$inst findITerm $pin] $near]
  }

  set old_nets {}
  foreach point $points {
    lassign $point net iterm near
    set driven [eco_realize $net $near]
    set entry [eco_entry $iterm]
    set old [$entry getNet]
    if {$old ne "NULL"} {
      lappend old_nets [$old getName]
      eco_touch $old
      $entry disconnect
    }
    $entry connect $driven
    eco_touch $driven
  }
  foreach name $old_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      eco_sweep $net
    }
  }
  return $registers
}

# places of the new cells; each new register joins the clock leaf and chain of the nearest register
# of its clock gate and stands beside it
proc eco_place {registers spare_reach} {
  global eco_cells
  set block [eco_block]
  set places [eco_estimate_places $eco_cells]
  set held [dict create]
  set joined {}
  dict for {name word} $registers {
    set inst [$block findInst $name]
    set neighbour [eco_clock_neighbour $word [dict get $places $name]]
    set chain [eco_join_clock_and_chain $inst $neighbour]
    dict set held $name [eco_inst_xy $neighbour]
    lappend joined [list $name [$neighbour getName] [[[$inst findITerm CLK] getNet] getName] {*}$chain]
  }
  set places [eco_estimate_places $eco_cells $held]
  set spares [eco_use_spares $places $spare_reach]
  eco_legalize $places
  return [list $joined $spares]
}

# fill: the fillers are taken out for the patch and put back where no new cell stands, so that the
# rest of the level keeps its fill; the gaps left are filled anew
proc eco_fillers {} {
  set fillers {}
  foreach inst [[eco_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $fillers
}

proc eco_refill {fillers names} {
  set block [eco_block]
  set taken [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set restored 0
  foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [eco_master $master_name]
    set clear 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $x + [$master getWidth] && $x < [lindex $span 1]} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  return $restored
}

# electrical repair of the nets that new cells drive, with every other cell and net held do-not-touch
# meanwhile; the buffers that it adds join the new cells
proc eco_repair_design {} {
  global eco_cells eco_spares_used
  set block [eco_block]
  set own [dict create]
  set own_nets [dict create]
  foreach name [concat $eco_cells $eco_spares_used] {
    dict set own $name 1
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set own_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set held {}
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {![dict exists $own [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $own_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  estimate_parasitics -placement
  repair_design
  foreach object $held {
    $object setDoNotTouch 0
  }
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added [$inst getName]
      foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
      }
    }
  }
  lappend eco_cells {*}$added
  foreach name [dict keys $own_nets] {
    eco_touch [$block findNet $name]
  }
  return $added
}

# violations in a report of the router, one marker each
proc eco_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [llength [regexp -all -inline -line {^violation type} [read $file]]]
  close $file
  return $count
}

# input ports that only the new netlist has, without a place
proc eco_add_ports {} {
  global eco_port_new eco_port_old
  set added {}
  foreach name [lsort [array names eco_port_new]] {
    if {[info exists eco_port_old($name)] || $eco_port_new($name) ne "input"} {
      continue
    }
    set net [odb::dbNet_create [eco_block] $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INPUT
    $bterm setSigType SIGNAL
    eco_add_word $net [eco_leaf "port:$name"]
    lappend added $name
  }
  return $added
}

# the patched database against the new netlist at every endpoint, over the same random states
proc eco_verify {report} {
  eco_read_block patched [eco_block]
  lassign [eco_compare new patched] - - differ missing extra
  puts $report "after the patch: [llength $differ] endpoints differ, [llength $missing] missing, [llength $extra] extra"
  if {[llength $differ] + [llength $missing] + [llength $extra] > 0} {
    close $report
    error "the patched database differs from the new netlist at [concat $differ $missing $extra]"
  }
}
