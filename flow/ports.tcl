# ports other than clock sources whose net holds more than one buffer or inverter, as
# {port direction net}
proc bare_ports {block} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$bterm getName] in $clock_sources} {
      continue
    }
    set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $cells] == 1 && [regexp {^(BUF|INV)} [lindex $cells 0]]} {
      continue
    }
    if {[$bterm getIoType] in {INPUT OUTPUT}} {
      lappend found [list $bterm [$bterm getIoType] $net]
    }
  }
  return $found
}

# a buffer beside each bare port, so that the port meets one cell and the logic stays inside; the
# buffer and its inner net get names of their own, since netlists keep nets and cells in one space
proc buffer_bare_ports {block buffer} {
  set master [[ord::get_db] findMaster $buffer]
  set ports [bare_ports $block]
  foreach item $ports {
    lassign $item bterm direction net
    set name "port_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
    set inside [odb::dbNet_create $block $name]
    set inst [odb::dbInst_create $block $master ${name}_buffer]
    if {$direction eq "INPUT"} {
      foreach iterm [$net getITerms] {
        $iterm connect $inside
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $inside
    } else {
      # the logic's net leaves the port and drops the port's name, which a netlist would otherwise
      # read as the port itself, driven from both sides of the buffer
      $bterm disconnect
      $net rename "${name}_logic"
      $bterm connect $inside
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $inside
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # setup repair takes out buffers that do not pay, which left samp_valid with no buffer at its pin
    $inst setDoNotTouch 1
  }
  puts "port buffers added: [llength $ports]"
}
