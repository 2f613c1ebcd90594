# CORE RESET AT THE CENTRE
# In shift mode rst_n bypasses its synchronizer and must reach every flop within one core period. Left
# to the placer, the synchronizer and its bypass went to the east edge beside the register port, and
# rst_n crossed half the core before its tree began (-235 ps at the first placement). They stand
# fixed at the middle of the core instead, below the rst_n pin, so that the tree reaches the corners
# from there. Each cell keeps a gap for the sizing that repair may give it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set target_x [expr {([$core xMin] + [$core xMax]) / 2}]
set target_y [expr {([$core yMin] + [$core yMax]) / 2}]
set gap [ord::microns_to_dbu 1.08]

set cells {}
foreach inst [$block getInsts] {
  if {[string match {u_core_reset.*} [$inst getName]]} {
    lappend cells $inst
  }
}
set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
if {[llength $cells] == 0} {
  error "core reset: no u_core_reset cells"
}
set span 0
foreach inst $cells {
  incr span [expr {[[$inst getMaster] getWidth] + $gap}]
}

set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend taken [list [expr {[$box xMin] - $gap}] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]]
  }
}

proc free_at {x0 x1 y0 y1 taken} {
  foreach box $taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

set rows [lsort -command [list apply {{target a b} {
  expr {abs([[$a getBBox] yMin] - $target) - abs([[$b getBBox] yMin] - $target)}
}} $target_y] [$block getRows]]
set spot {}
foreach row [lrange $rows 0 40] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  for {set step 0} {$step < 400 && $spot eq ""} {incr step} {
    foreach direction {1 -1} {
      set x [expr {$origin + $site * ((($target_x - $span / 2) - $origin) / $site + $direction * $step)}]
      if {$x >= [$box xMin] && $x + $span <= [$box xMax]
          && [free_at $x [expr {$x + $span}] [$box yMin] [$box yMax] $taken]} {
        set spot [list $x [$box yMin] [$row getOrient]]
        break
      }
    }
  }
  if {$spot ne ""} {
    break
  }
}
if {$spot eq ""} {
  error "core reset: no free row piece of [ord::dbu_to_microns $span] um near the core centre"
}

lassign $spot x y orient
set x [expr {$x + $gap / 2}]
foreach inst $cells {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "core reset: %s at (%.3f, %.3f)" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr x [expr {[[$inst getMaster] getWidth] + $gap}]
}
