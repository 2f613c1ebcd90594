# CHAINS BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so most links joined flops of
# different leaves, and hold repair put a buffer ahead of seven scan inputs in ten for the skew
# between them. Here every domain keeps its chains and ports, and its flops are taken leaf by leaf:
# the leaves in a serpentine over their centres, and the flops of one leaf along a nearest-neighbour
# path that starts next to the last flop of the leaf before.
set block [ord::get_db_block]

proc reorder_driver {net} {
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

proc reorder_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc reorder_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc reorder_clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [reorder_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return [$driver getName]
    }
    set input [reorder_input [$driver getInst]]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc reorder_is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc reorder_is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# The flops that a D pin reads through at most four levels of logic
proc reorder_sources {inst} {
  set found {}
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      set driver [reorder_driver $net]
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

# DOMAINS AND LEAVES
set domain_of [dict create]
set leaf_flops [dict create]
set leaf_domain [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![reorder_is_scan_flop $inst]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [reorder_clock_port $clock_net]
  if {$domain eq ""} {
    utl::error FLW 921 "no clock port found for [$inst getName]"
  }
  dict set domain_of $inst $domain
  dict lappend leaf_flops [$clock_net getName] $inst
  dict set leaf_domain [$clock_net getName] $domain
  incr flop_count
}

set first_stages [dict create]
dict for {inst domain} $domain_of {
  foreach source [reorder_sources $inst] {
    if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain} {
      dict set first_stages $inst 1
    }
  }
}

# CHAINS OF EACH DOMAIN
# A chain's domain is that of the first flop behind its scan input. Port buffers are passed.
proc reorder_head {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![reorder_is_repeater [[lindex $loads 0] getInst]]} {
      break
    }
    set net [[reorder_output [[lindex $loads 0] getInst]] getNet]
  }
  return $net
}

proc reorder_first_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [reorder_is_scan_flop [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The pin that takes a chain's last scan output: the port itself, or the input of the first
# repeater between the last flop and the port.
proc reorder_tail {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set attach $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [reorder_driver $net]
    if {$driver eq "" || [$driver getTypeName] eq "dbBTerm"} {
      break
    }
    set inst [$driver getInst]
    if {![reorder_is_repeater $inst] || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      break
    }
    set attach [reorder_input $inst]
    set net [$attach getNet]
  }
  return $attach
}

set chain_count $::env(SCAN_CHAINS)
set chains_of [dict create]
set heads [dict create]
set tails [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [reorder_head scan_in\[$chain\]]
  set first [reorder_first_flop $head]
  if {$first eq ""} {
    utl::error FLW 922 "scan_in\[$chain\] reaches no scan flop"
  }
  dict lappend chains_of [dict get $domain_of $first] $chain
  dict set heads $chain $head
  dict set tails $chain [reorder_tail scan_out\[$chain\]]
}

foreach domain [lsort -unique [dict values $domain_of]] {
  if {![dict exists $chains_of $domain]} {
    utl::error FLW 923 "no scan chain starts in domain $domain"
  }
}

# ORDER
proc reorder_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc reorder_leaves {leaf_flops leaf_domain domain band} {
  set keyed {}
  dict for {name insts} $leaf_flops {
    if {[dict get $leaf_domain $name] ne $domain} {
      continue
    }
    lassign [reorder_centre $insts] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $insts]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

proc reorder_path {insts x y} {
  set left {}
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    lappend left [list $ix $iy $inst]
  }
  set path {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [lindex $left $i] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $left $best] x y inst
    lappend path $inst
    set left [lreplace $left $best $best]
  }
  return $path
}

set band [ord::microns_to_dbu 10.8]
set order_of [dict create]
foreach domain [dict keys $chains_of] {
  set order {}
  set x 0
  set y 0
  foreach insts [reorder_leaves $leaf_flops $leaf_domain $domain $band] {
    set path [reorder_path $insts $x $y]
    lassign [[lindex $path end] getLocation] x y
    lappend order {*}$path
  }
  dict set order_of $domain $order
}

# STITCH
# Every scan input is taken off its old net first. Repeaters left without a load are removed.
set old_nets {}
dict for {inst domain} $domain_of {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
  }
  $iterm disconnect
}
dict for {chain attach} $tails {
  lappend old_nets [$attach getNet]
  $attach disconnect
}

proc reorder_qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# scan chains written by rect/scan_reorder.tcl after the clock tree: chain domain length, then the flops from scan_in to scan_out"
set leaf_links 0
set links 0
foreach domain [lsort [dict keys $chains_of]] {
  set order [dict get $order_of $domain]
  set chains [lsort -integer [dict get $chains_of $domain]]
  set length [expr {int(ceil(double([llength $order]) / [llength $chains]))}]
  set part 0
  foreach chain $chains {
    set flops [lrange $order [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    incr part
    set last [expr {[llength $flops] - 1}]
    for {set i $last} {$i > 0 && [dict exists $first_stages [lindex $flops $i]]} {incr i -1} {}
    if {$i != $last} {
      set flops [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]
    }
    set previous [dict get $heads $chain]
    set previous_leaf ""
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous_leaf ne ""} {
        incr links
        if {$leaf eq $previous_leaf} {
          incr leaf_links
        }
      }
      set previous_leaf $leaf
      set previous [reorder_qn_net $inst]
    }
    [dict get $tails $chain] connect $previous
    puts $report "chain $chain $domain [llength $flops]"
    foreach inst $flops {
      puts $report "  [$inst getName]"
    }
  }
}
close $report
if {$links + $chain_count != $flop_count} {
  utl::error FLW 924 "[expr {$links + $chain_count}] flops stitched, $flop_count scan flops"
}

set removed 0
set nets $old_nets
while {[llength $nets]} {
  set next {}
  foreach net [lsort -unique $nets] {
    if {[$net getBTerms] ne "" || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![reorder_is_repeater $inst] || [$inst isDoNotTouch]} {
      continue
    }
    set input [reorder_input $inst]
    if {$input ne ""} {
      lappend next [$input getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  set nets $next
}
puts "Scan chains by clock leaf: $flop_count flops, $leaf_links of $links links within a leaf, $removed repeaters removed"
