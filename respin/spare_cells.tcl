# SPARE CLUSTERS
# Each cluster holds the usual gates, a tie-high, a tie-low and a mux-D scan flop in one row piece.
# Gate inputs and the flop's D are tied low, so a metal ECO rewires only what it uses. The flop is
# a scan flop on the core clock, so that the stitcher puts it in a chain and the tree builder takes
# it as a sink. The clusters are placed firm once the taps are in, before the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set spare_reach_um $::env(SPARE_REACH)
set spare_gates {NAND2x1 NOR2x1 AOI22x1 OAI22x1 INVx1 BUFx2}
set spare_flop SDFHx1
set macro_clearance [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 0.5}]]

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "spare cells: no master ${name}_ASAP7_75t_R"
  }
  return $master
}

set masters {}
foreach name [concat $spare_gates TIEHIx1 TIELOx1 $spare_flop] {
  lappend masters $name [spare_master $name]
}
set cluster_width 0
foreach {name master} $masters {
  incr cluster_width [$master getWidth]
}

# FREE ROW PIECES
# Placed cells (taps) and the macros with their clearance are taken out of each row. Where macros split
# the rows at one height, a span of another row there gave a piece past the row's end, and two clusters
# overlapped in the rectangle. SPARE_CLIP_TO_ROW passes such spans by. Releases 2.0 and 3.0 leave it
# unset and keep the layouts that they were released with, in which the clipped rule would move one
# cluster by a row.
set clip_to_row [expr {[info exists ::env(SPARE_CLIP_TO_ROW)] && $::env(SPARE_CLIP_TO_ROW)}]
set macro_boxes {}
set placed_by_row [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [expr {[$box xMin] - $macro_clearance}] [expr {[$box yMin] - $macro_clearance}] \
      [expr {[$box xMax] + $macro_clearance}] [expr {[$box yMax] + $macro_clearance}]]
  } else {
    dict lappend placed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set site [[$row getSite] getWidth]
  set blocked {}
  if {[dict exists $placed_by_row $y]} {
    set blocked [dict get $placed_by_row $y]
  }
  foreach macro $macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$y + [$box dy] > $my0 && $y < $my1} {
      lappend blocked [list $mx0 $mx1]
    }
  }
  set x [$box xMin]
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span b0 b1
    if {$clip_to_row && ($b1 <= [$box xMin] || $b0 >= [$box xMax])} {
      continue
    }
    if {$b0 - $x >= $cluster_width} {
      lappend pieces [list $x $b0 $y $site [$row getOrient] [$box xMin]]
    }
    set x [expr {max($x, $b1)}]
  }
  if {[$box xMax] - $x >= $cluster_width} {
    lappend pieces [list $x [$box xMax] $y $site [$row getOrient] [$box xMin]]
  }
}

# The nearest legal spot for a whole cluster to a point, on a site of its row piece.
proc nearest_spot {pieces width px py} {
  set best {}
  set best_distance -1
  foreach piece $pieces {
    lassign $piece x0 x1 y site orient origin
    set x [expr {max($x0, min($px - $width / 2, $x1 - $width))}]
    set x [expr {$origin + $site * int(ceil(double($x - $origin) / $site))}]
    if {$x + $width > $x1} {
      continue
    }
    set distance [expr {abs($x + $width / 2 - $px) + abs($y - $py)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best [list $x $y $orient $piece]
    }
  }
  return $best
}

# CLUSTER SITES
# A grid first, then a cluster at every row point that is still further than the reach from all of
# them, so that every row site lies within the reach of a cluster. Reach is rectilinear, as an ECO
# wire runs.
set pitch [ord::microns_to_dbu $spare_reach_um]
set reach [ord::microns_to_dbu $spare_reach_um]
set core [$block getCoreArea]
set wanted {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend wanted [list $x $y]
  }
}

set spots {}
proc take_spot {spot} {
  upvar pieces pieces spots spots cluster_width width
  lassign $spot x y orient piece
  lappend spots [list $x $y $orient]
  set index [lsearch -exact $pieces $piece]
  lassign $piece x0 x1 py site porient origin
  set pieces [lreplace $pieces $index $index]
  if {$x - $x0 >= $width} {
    lappend pieces [list $x0 $x $py $site $porient $origin]
  }
  if {$x1 - ($x + $width) >= $width} {
    lappend pieces [list [expr {$x + $width}] $x1 $py $site $porient $origin]
  }
}

foreach point $wanted {
  lassign $point px py
  set spot [nearest_spot $pieces $cluster_width $px $py]
  if {$spot eq ""} {
    continue
  }
  lassign $spot x y
  if {abs($x + $cluster_width / 2 - $px) + abs($y - $py) > $pitch} {
    continue
  }
  take_spot $spot
}

# A point with no room for a cluster within the reach is left to the spare inventory to report.
set step [ord::microns_to_dbu 2.0]
set unreachable [dict create]
set uncovered 1
while {$uncovered} {
  set uncovered 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {[$box yMin] + [$box dy] / 2}]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
      set inside 0
      foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} {
          set inside 1
          break
        }
      }
      if {$inside} {
        continue
      }
      set near 0
      foreach spot $spots {
        lassign $spot sx sy
        if {abs($sx + $cluster_width / 2 - $x) + abs($sy - $y) <= $reach} {
          set near 1
          break
        }
      }
      if {!$near && ![dict exists $unreachable "$x $y"]} {
        set spot [nearest_spot $pieces $cluster_width $x $y]
        if {$spot eq "" || abs([lindex $spot 0] + $cluster_width / 2 - $x) + abs([lindex $spot 1] - $y) > $reach} {
          dict set unreachable "$x $y" 1
          continue
        }
        take_spot $spot
        set uncovered 1
      }
    }
  }
}

# CLUSTERS
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set cluster 0
foreach spot [lsort -integer -index 0 [lsort -integer -index 1 $spots]] {
  lassign $spot x y orient
  set low [odb::dbNet_create $block "spare_${cluster}_low"]
  foreach {name master} $masters {
    set inst [odb::dbInst_create $block $master "spare_${cluster}_[string tolower $name]"]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {$name eq "TIELOx1"} {
        if {$pin eq "L"} {
          $iterm connect $low
        }
      } elseif {$name eq $spare_flop} {
        switch -- $pin {
          CLK { $iterm connect $clock }
          SE { $iterm connect $scan_enable }
          D { $iterm connect $low }
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $low
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
  }
  incr cluster
}
global_connect
puts "Spare cells: $cluster clusters of [expr {[llength $masters] / 2}] cells, [dict size $unreachable] row points further than $spare_reach_um um from all"
