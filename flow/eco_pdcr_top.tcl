# every slice takes the new slice's abstract, which has the same outline and pins and one pin more;
# the abstract is read from a copy under another file name, since a library takes the name of its file
# and the database holds the old one under the slice's own
proc eco_level_views {block} {
  global results slices
  set copy $results/stepping_b_slice.lef
  file copy -force $::env(SLICE_LEF) $copy
  read_lef $copy
  set master [[[ord::get_db] findLib [file rootname [file tail $copy]]] findMaster pdcr_slice]
  if {$master eq "NULL"} {
    error "no pdcr_slice in $::env(SLICE_LEF)"
  }
  foreach name $slices {
    set inst [$block findInst $name]
    set old [$inst getMaster]
    foreach mterm [$old getMTerms] {
      if {[$master findMTerm [$mterm getName]] eq "NULL"} {
        error "the new slice lacks pin [$mterm getName]"
      }
    }
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
      error "the new slice's outline differs from the old one's"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setOrigin {*}$origin
    $inst setPlacementStatus $status
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
  }
  puts "slices [join $slices {, }] on the abstract of $::env(SLICE_LEF)"
}

# the top gets no port
proc eco_level_ports {block} {
  return {}
}
