# SCAN FLOPS
# The asynchronous flops of the reset synchronizers (DFFASRHQN) have no scan twin and stay as they
# are, since scan_mode bypasses them. Any other flop without a twin stops the flow.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twins have two more pins, so each flop is made anew under its own name and wired as before.
proc swap_to_twin {inst twin scan_enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
}

set swapped 0
set kept 0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    if {[string match DFFASRHQN* [$master getName]]} {
      incr kept
    } elseif {[string match DFF* [$master getName]]} {
      utl::error FLW 902 "[$inst getName] is a [$master getName], which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
  if {$twin eq "NULL"} {
    utl::error FLW 901 "no scan twin for [$master getName] ([$inst getName])"
  }
  lappend flops $inst $twin
}
foreach {inst twin} $flops {
  swap_to_twin $inst $twin $scan_enable
  incr swapped
}
puts "Scan flops: $swapped swapped, $kept flops without a twin left as they are"

# The functional constraints hold scan_en at 0. The flow leaves it free, so that the shift paths
# through the scan inputs get their hold repair too.
unset_case_analysis [get_ports scan_en]
