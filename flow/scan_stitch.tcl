# FIRST PLACEMENT
# The chains follow the cells, so a plain wire-length placement comes first when the flow has not
# made one, which it skips because every pin is placed already.
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density $::env(PLACE_DENSITY)
}

# CLOCK DOMAINS
# A flop's domain is the clock port found by tracing its clock pin back through buffers, inverters
# and clock gates.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return ""
}

proc input_of {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return [$driver getName]
    }
    set net [input_of [$driver getInst]]
  }
  return ""
}

proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# The flops that a D pin reads through at most four levels of logic.
proc source_flops {inst} {
  set found {}
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "" || [$driver getTypeName] eq "dbBTerm"} {
        continue
      }
      set source [$driver getInst]
      if {[[$source getMaster] isSequential]} {
        lappend found $source
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

set domain_of [dict create]
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    utl::error FLW 911 "no clock port found for [$inst getName]"
  }
  dict set domain_of $inst $domain
  dict lappend flops_of $domain $inst
}

# A first synchronizer stage reads a flop of another domain. It must not end a chain.
set first_stages [dict create]
dict for {inst domain} $domain_of {
  foreach source [source_flops $inst] {
    if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain} {
      dict set first_stages $inst 1
    }
  }
}

# CHAIN COUNT PER DOMAIN
# Every domain gets its own chains, in proportion to its flops and at least one.
set chain_count $::env(SCAN_CHAINS)
set total [dict size $domain_of]
set sizes [lmap domain [dict keys $flops_of] { list $domain [llength [dict get $flops_of $domain]] }]
set domains [lmap entry [lsort -integer -decreasing -index 1 $sizes] { lindex $entry 0 }]
set chains_of [dict create]
set left $chain_count
foreach domain [lreverse $domains] {
  if {$domain eq [lindex $domains 0]} {
    continue
  }
  set share [expr {max(1, int(round($chain_count * double([llength [dict get $flops_of $domain]]) / $total)))}]
  dict set chains_of $domain $share
  incr left -$share
}
dict set chains_of [lindex $domains 0] $left

# ORDER BY LOCATION
# Flops are taken in a serpentine over bands of the core, west to east and back, and each domain's
# sequence is cut into chains of equal length.
set band [ord::microns_to_dbu 10.8]
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties scan_out low. The tie cell, and any buffers between it and the port, go with the
# port's old net.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set next [input_of $driver]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old [expr {$next eq "" ? "NULL" : $next}]
  }
}

# STITCH
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# scan chains written by flow/scan_stitch.tcl: chain domain length, then the flops from scan_in to scan_out"
set chain 0
foreach domain $domains {
  set order [serpentine [dict get $flops_of $domain] $band]
  set count [dict get $chains_of $domain]
  set length [expr {int(ceil(double([llength $order]) / $count))}]
  for {set part 0} {$part < $count} {incr part} {
    set flops [lrange $order [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    set last [expr {[llength $flops] - 1}]
    for {set i $last} {$i > 0 && [dict exists $first_stages [lindex $flops $i]]} {incr i -1} {}
    if {$i != $last} {
      set flops [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]
    }
    set previous [port_net scan_in\[$chain\]]
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [qn_net $inst]
    }
    drive_port scan_out\[$chain\] $previous
    puts $report "chain $chain $domain [llength $flops]"
    foreach inst $flops {
      puts $report "  [$inst getName]"
    }
    puts "Scan chain $chain: $domain, [llength $flops] flops"
    incr chain
  }
}
close $report
puts "Scan chains: $chain, first synchronizer stages kept off chain ends: [dict size $first_stages]"
