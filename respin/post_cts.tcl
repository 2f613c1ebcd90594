# GATED BRANCHES WITHOUT WIDE SPACING
# The tree builder gives every level of a gated branch the double spacing of the trunk. The session
# table's hundred clock gates sit together, so their spaced branches overflowed global routing there.
# Only the trunks from the clock ports keep the rule.
set block [ord::get_db_block]
set cleared 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
          continue
        }
        set load [$iterm getInst]
        if {[string match {BUF*} [[$load getMaster] getName]] || [string match {INV*} [[$load getMaster] getName]]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal]} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
}
puts "Gated clock nets without the spacing rule: $cleared"

source $::env(FLOW_DIR)/post_cts.tcl
