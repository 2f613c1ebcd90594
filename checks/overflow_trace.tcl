# INPUTS
# The stage's database and constraints are copied into this run's results folder, so that
# load_design reads them as the global route stage did and nothing is written beside the originals.
proc fail {words} {
  puts "FAIL overflow trace: $words"
  exit 1
}

foreach name {TRACE_OUT TRACE_FLOW_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [list $::env(RESULTS_DIR)/4_cts.odb $::env(RESULTS_DIR)/4_cts.sdc $::env(TRACE_FLOW_REPORT)] {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
}
file mkdir $::env(TRACE_OUT)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# FIRST GLOBAL ROUTE
set report $::env(TRACE_OUT)/congestion.rpt
pin_access
global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS)

# SAME ROUTE AS THE STAGE
# Each marker of a congestion report is a gcell box with its capacity, usage and tracks over, summed
# over the layers of one direction.
proc read_markers {path} {
  set markers {}
  set comment ""
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {comment: capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage over]} {
      set comment [list $capacity $usage $over]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend markers [list [format %.2f $x0] [format %.2f $y0] {*}$comment]
    }
  }
  close $file
  return [lsort $markers]
}

set markers [read_markers $report]
if {![llength $markers]} {
  fail "$report holds no marker"
}
set stage_markers [read_markers $::env(TRACE_FLOW_REPORT)]
if {$markers ne $stage_markers} {
  fail "this route's markers differ from the stage's\n  this route: $markers\n  stage:      $stage_markers"
}
set total 0
foreach marker $markers {
  incr total [lindex $marker 4]
}
puts "PASS first global route: $total tracks on [llength $markers] gcells, marker for marker as the stage's report"

# GCELL GRID
# The value of a horizontal layer at gcell (i, j) belongs to the edge from gcell i to gcell i + 1,
# and a vertical layer's to the edge from row j to row j + 1. Capacity is the layer's track count in
# the gcell. Usage adds to the routed nets the tracks that supply straps and obstructions block and
# the platform's reserve, so usage over capacity is overflow.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
  fail "the route left no gcell grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set units [$block getDefUnits]
proc um {value} {
  return [format %.2f [expr {double($value) / $::units}]]
}

set edges {}
set grid_total 0
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] < 1} continue
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set capacity [expr {int([$grid getCapacity $layer $i $j])}]
      set usage [expr {int([$grid getUsage $layer $i $j])}]
      if {$usage > $capacity} {
        lappend edges [list $layer $i $j $capacity $usage]
        incr grid_total [expr {$usage - $capacity}]
      }
    }
  }
}
if {$grid_total != $total} {
  fail "the gcell grid holds $grid_total tracks over capacity and the report $total"
}

# ROUTE GUIDES ACROSS EACH EDGE
# A net uses an edge where one of its guides on that layer spans the boundary between the two
# gcells. The gcells beside each edge along its boundary are counted too, to show how much of each
# the straps and the reserve take.
set window 5
proc neighbours {layer i j} {
  set found {}
  for {set step -$::window} {$step <= $::window} {incr step} {
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lappend found [list $layer $i [expr {$j + $step}]]
    } else {
      lappend found [list $layer [expr {$i + $step}] $j]
    }
  }
  return $found
}

# Each boundary line holds the gcells to count, with the middle of each across the boundary.
set lines {}
set counted {}
foreach edge $edges {
  lassign $edge layer i j
  foreach key [neighbours $layer $i $j] {
    lassign $key - column row
    if {[dict exists $counted $key]} continue
    dict set counted $key {}
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set line [list $layer x [lindex $xs [expr {$column + 1}]]]
      set middle [expr {([lindex $ys $row] + [lindex $ys [expr {$row + 1}]]) / 2}]
    } else {
      set line [list $layer y [lindex $ys [expr {$row + 1}]]]
      set middle [expr {([lindex $xs $column] + [lindex $xs [expr {$column + 1}]]) / 2}]
    }
    dict lappend lines $line [list $key $middle]
  }
}

foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    dict for {line cells} $lines {
      lassign $line line_layer axis boundary
      if {$layer ne $line_layer} continue
      if {$axis eq "x"} {
        if {[$box xMin] >= $boundary || [$box xMax] <= $boundary} continue
        set low [$box yMin]
        set high [$box yMax]
      } else {
        if {[$box yMin] >= $boundary || [$box yMax] <= $boundary} continue
        set low [$box xMin]
        set high [$box xMax]
      }
      foreach cell $cells {
        lassign $cell key middle
        if {$low < $middle && $high > $middle && $net ni [dict get $counted $key]} {
          dict lappend counted $key $net
        }
      }
    }
  }
}

# SUPPLY SHAPES
# Straps and the pads of supply vias on each layer, kept only near the edges.
proc span {layer i j} {
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [list [lindex $::xs $i] [lindex $::ys $j] [lindex $::xs [expr {$i + 2}]] [lindex $::ys [expr {$j + 1}]]]
  }
  return [list [lindex $::xs $i] [lindex $::ys $j] [lindex $::xs [expr {$i + 1}]] [lindex $::ys [expr {$j + 2}]]]
}

set areas {}
foreach edge $edges {
  lassign $edge layer i j
  lassign [span $layer [expr {$i - $window}] [expr {$j - $window}]] x0 y0
  lassign [span $layer [expr {$i + $window}] [expr {$j + $window}]] - - x1 y1
  lappend areas [list $x0 $y0 $x1 $y1]
}
proc near {x0 y0 x1 y1} {
  foreach area $::areas {
    lassign $area left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      return 1
    }
  }
  return 0
}

set supply {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        if {[near [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]} {
          lappend supply [list [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] "[$net getName] strap"]
        }
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      lassign [$wire getViaXY] x y
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set box [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        if {[near {*}$box]} {
          lappend supply [list $layer {*}$box "[$net getName] via pad"]
        }
      }
    }
  }
}

# Shapes on the layer within the two gcells of an edge, straps with their span across the edge and
# via pads by count.
proc supply_at {layer i j} {
  lassign [span $layer $i $j] left low right high
  set straps {}
  set pads {}
  foreach shape $::supply {
    lassign $shape shape_layer x0 y0 x1 y1 name
    if {$shape_layer ne $layer || $x0 >= $right || $x1 <= $left || $y0 >= $high || $y1 <= $low} continue
    if {[string match "* via pad" $name]} {
      dict incr pads $name
    } elseif {$x1 - $x0 > $y1 - $y0} {
      lappend straps "$name y [um $y0]-[um $y1]"
    } else {
      lappend straps "$name x [um $x0]-[um $x1]"
    }
  }
  set found [lsort -unique $straps]
  dict for {name count} $pads {
    lappend found "$count $name[expr {$count > 1 ? "s" : ""}]"
  }
  return $found
}

# NET ENDS
# Logic cells carry no unit in their names, so a net is given the registers, macros and ports that
# its driver's fan-in and its loads' fan-out reach, through at most a few cells.
proc named {inst} {
  return [string match u_* [$inst getName]]
}

proc group_name {name} {
  regsub {\$.*$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  return $name
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc reach {start direction} {
  set ends {}
  set seen {}
  set front [list $start]
  for {set level 0} {$level < 6 && [llength $front] && [llength $seen] < 400} {incr level} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        set io [$bterm getIoType]
        if {($direction eq "back" && $io eq "INPUT") || ($direction eq "forward" && $io eq "OUTPUT")} {
          lappend ends "port [group_name [$bterm getName]]"
        }
      }
      foreach iterm [$net getITerms] {
        if {$direction eq "back" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[named $inst]} {
          if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend ends [group_name [pin_name $iterm]]
          } else {
            lappend ends [group_name [$inst getName]]
          }
          continue
        }
        if {$inst in $seen} continue
        lappend seen $inst
        foreach other [$inst getITerms] {
          if {$direction eq "back" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
          set other_net [$other getNet]
          if {$other_net ne "NULL" && ![$other_net isSpecial] && [$other_net getSigType] ne "CLOCK"} {
            lappend next $other_net
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $ends]
}

# A clock net is named by the gate or port at the root of its tree.
proc clock_source {net} {
  for {set step 0} {$step < 40} {incr step} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "no driver"
    }
    if {[named $driver]} {
      return [$driver getName]
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return [$driver getName]
    }
    set net $input
  }
  return "no root within 40 cells"
}

proc units {ends} {
  set found {}
  foreach end $ends {
    if {[regexp {^(u_[a-z_]+)} $end -> unit]} {
      lappend found $unit
    } elseif {[string match "port *" $end]} {
      lappend found ports
    }
  }
  return [join [lsort -unique $found] ,]
}

proc ends_text {ends} {
  set label [units $ends]
  set text [join [lrange $ends 0 5] {, }]
  if {[llength $ends] > 6} {
    append text " and [expr {[llength $ends] - 6}] more"
  }
  return "[expr {$label eq "" ? "" : " $label"}]: $text"
}

proc describe {net} {
  set driver "none"
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set text "[pin_name $iterm] [[$inst getMaster] getName] ([um $x], [um $y])"
    if {[$iterm isOutputSignal]} {
      set driver $text
    } elseif {[$iterm isInputSignal]} {
      lappend loads $text
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port [$bterm getName]"
    } else {
      lappend loads "port [$bterm getName]"
    }
  }
  if {[$net getSigType] eq "CLOCK"} {
    set from [list "clock of [clock_source $net]"]
    set to [list "clock tree"]
  } else {
    set from [reach $net back]
    set to [reach $net forward]
  }
  return [list $driver $loads $from $to]
}

# EDGE TABLE
set out [open $::env(TRACE_OUT)/overflow_edges.txt w]
puts $out "# gcell edges over capacity in the first global route of [file normalize $::env(RESULTS_DIR)/4_cts.odb], written by checks/overflow_trace.tcl"
puts $out "# coordinates in um; capacity and usage in tracks of the layer, as the router's gcell grid holds them"
set edge_number 0
foreach edge $edges {
  lassign $edge layer i j capacity usage
  incr edge_number
  set nets [dict get $counted [list $layer $i $j]]
  set name [$layer getName]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set where "x [um [lindex $xs [expr {$i + 1}]]], y [um [lindex $ys $j]] to [um [lindex $ys [expr {$j + 1}]]]"
  } else {
    set where "y [um [lindex $ys [expr {$j + 1}]]], x [um [lindex $xs $i]] to [um [lindex $xs [expr {$i + 1}]]]"
  }
  puts $out "\nedge $edge_number: $name [string tolower [$layer getDirection]], gcell ($i, $j) to the next, boundary at $where"
  puts $out "  capacity $capacity, usage $usage, nets [llength $nets], blocked and reserve [expr {$usage - [llength $nets]}]"
  set others {}
  foreach other [$tech getLayers] {
    if {[$other getRoutingLevel] < 1 || [$other getDirection] ne [$layer getDirection] || $other eq $layer} continue
    if {[$grid getCapacity $other $i $j] == 0} continue
    lappend others "[$other getName] [expr {int([$grid getCapacity $other $i $j])}]/[expr {int([$grid getUsage $other $i $j])}]"
  }
  puts $out "  same gcell, other layers of the direction (capacity/usage): [join $others {, }]"
  puts $out "  gcells along the boundary (gcell, from, capacity/usage, nets, blocked and reserve, supply shapes on the layer in the two gcells):"
  foreach key [neighbours $layer $i $j] {
    lassign $key - column row
    set cell_capacity [expr {int([$grid getCapacity $layer $column $row])}]
    set cell_usage [expr {int([$grid getUsage $layer $column $row])}]
    set cell_nets [llength [dict get $counted $key]]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set from "y [um [lindex $ys $row]]"
    } else {
      set from "x [um [lindex $xs $column]]"
    }
    puts $out [format "    %s (%d, %d) %9s %2d/%-2d %2d %2d  %s" [expr {$key eq [list $layer $i $j] ? "*" : " "}] $column $row $from \
      $cell_capacity $cell_usage $cell_nets [expr {$cell_usage - $cell_nets}] [join [supply_at $layer $column $row] ", "]]
  }
  puts $out "  nets:"
  foreach net $nets {
    lassign [describe $net] driver loads from to
    puts $out "    [$net getName] ([string tolower [$net getSigType]], [llength $loads] loads)"
    puts $out "      driver: $driver"
    foreach load [lrange $loads 0 3] {
      puts $out "      load:   $load"
    }
    if {[llength $loads] > 4} {
      puts $out "      and [expr {[llength $loads] - 4}] more loads"
    }
    puts $out "      from[ends_text $from]"
    puts $out "      to[ends_text $to]"
  }
  puts "edge $edge_number: $name at [um [lindex $xs $i]], [um [lindex $ys $j]] um, capacity $capacity, usage $usage, [llength $nets] nets"
}
close $out

if {$edge_number == 0} {
  fail "no gcell edge over capacity, where the report gives $total tracks"
}
puts "PASS overflow trace: $edge_number edges with their nets in $::env(TRACE_OUT)/overflow_edges.txt"
