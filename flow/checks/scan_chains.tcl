set design $::env(DESIGN)
set layout $::env(LAYOUT)
set chain_file $::env(CHAIN_FILE)
set target_chains [dict get {pdcr_slice 3 pdcr_top 16} $design]

if {![file exists $layout]} {
  puts "FAIL  scan chains of $design: no layout $layout"
  exit 1
}
read_db $layout
set block [ord::get_db_block]

# chains of the hardened partition, traced in its own run
set block_chains [dict create]
if {[info exists ::env(BLOCK_CHAIN_FILE)]} {
  if {![file exists $::env(BLOCK_CHAIN_FILE)]} {
    puts "FAIL  scan chains of $design: no chain file of the partition $::env(BLOCK_CHAIN_FILE)"
    exit 1
  }
  set file [open $::env(BLOCK_CHAIN_FILE)]
  foreach word [split [read $file]] {
    if {[regexp {^\+(length|inverted)([0-9]+)=([0-9]+)$} $word -> key chain value]} {
      dict set block_chains $chain $key $value
    }
  }
  close $file
}

# loads on the chain behind a net, through the buffers and inverters that repair put in
proc chain_loads {net inverted depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [regexp {^SDF} [$master getName]]} {
      lappend found [list flop $inst $inverted]
    } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> chain]} {
      lappend found [list block $inst $inverted $chain]
    } elseif {$depth > 0 && [$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        set flip [expr {$kind in {INV CKINV}}]
        lappend found {*}[chain_loads $out [expr {$inverted ^ $flip}] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set misses 0
set chains 0
set lines {}
for {set port 0} {[$block findBTerm "scan_in\[$port\]"] ne "NULL"} {incr port} {
  incr chains
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set length 0
  set inverted 0
  set end ""
  set fault ""
  while {$net ne "NULL" && $fault eq ""} {
    set loads [chain_loads $net $inverted 16]
    if {[llength $loads] != 1} {
      set fault "[llength $loads] chain loads on net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind object inverted chain
    switch $kind {
      port {
        set end $object
        set net "NULL"
      }
      flop {
        incr length
        set inverted [expr {!$inverted}]
        set net [[$object findITerm QN] getNet]
        if {$length > 100000} {
          set fault "no end after $length flops"
        }
      }
      block {
        if {![dict exists $block_chains $chain length]} {
          set fault "no traced chain $chain of [$object getName]"
          break
        }
        incr length [dict get $block_chains $chain length]
        set inverted [expr {$inverted ^ [dict get $block_chains $chain inverted]}]
        set net [[$object findITerm "scan_out\[$chain\]"] getNet]
      }
    }
  }
  if {$fault eq "" && $end ne "scan_out\[$port\]"} {
    set fault "ends at [expr {$end eq {} ? {no port} : $end}]"
  }
  if {$fault ne ""} {
    puts "FAIL  chain $port of $design: $fault"
    incr misses
  } else {
    puts [format "PASS  chain %d of %s traced: %d flops, %s" $port $design $length [expr {$inverted ? "inverting" : "in phase"}]]
    lappend lines "+length$port=$length +inverted$port=$inverted"
  }
}
if {$chains != $target_chains} {
  puts "FAIL  $design has $chains scan chains, planned $target_chains"
  incr misses
}

if {$misses > 0} {
  exit 1
}
set file [open $chain_file w]
puts $file "+chains=$chains"
puts $file [join $lines "\n"]
close $file
