# BARRED CELLS
set banned {}
set list_file [open $kit/dont_use.txt]
foreach line [split [read $list_file] \n] {
  if {[string trim $line] ne ""} {
    lappend banned [string trim $line]
  }
}
close $list_file
if {![llength $banned]} {
  error "$kit/dont_use.txt lists no cell"
}
set_dont_use $banned
set_dont_use $::env(ECO_DONT_USE)

# SWAP RULES
# A banned cell takes the replacement of the first rule that matches its master. SLVT flops, latches
# and clock gates go to their LVT twin, and the two smallest XOR2 and XNOR2 to x2 of the same Vt.
set swap_rules {
  {^(XOR2|XNOR2)(xp5|x1)_ASAP7_75t_(R|L|SL)$} {\1x2_ASAP7_75t_\3}
  {^(.+)_ASAP7_75t_SL$} {\1_ASAP7_75t_L}
}
set swaps [dict create]
foreach inst [$block getInsts] {
  set from [[$inst getMaster] getName]
  if {$from ni $banned} {
    continue
  }
  set to ""
  foreach {pattern replacement} $swap_rules {
    if {[regsub $pattern $from $replacement to]} {
      break
    }
  }
  set master [$db findMaster $to]
  if {$to eq "" || $master eq "NULL" || $to in $banned} {
    error "no allowed replacement for $from ([$inst getName])"
  }
  if {![$inst swapMaster $master]} {
    error "[$inst getName] cannot change from $from to $to"
  }
  dict incr swaps "$from $to"
}
puts $changes "# swapped cells: count, banned master, replacement"
foreach pair [lsort [dict keys $swaps]] {
  puts $changes [format "swap %6d %s" [dict get $swaps $pair] $pair]
}
puts "ECO: [tcl::mathop::+ 0 {*}[dict values $swaps]] banned cells swapped"

