# SPARE CELLS
# Clusters of spare gates on a grid over the rows, so that a later ECO finds a gate within about
# 15 um of any logic. Their inputs are tied low and their outputs left open. Detailed placement
# legalizes them with the rest.
set block [ord::get_db_block]
set db [ord::get_db]
set pitch_um 30.0
set spare_masters {NAND2x1 NOR2x1 AOI22x1 OAI22x1 INVx1 BUFx2}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

set core [$block getCoreArea]
set x_low [ord::dbu_to_microns [$core xMin]]
set y_low [ord::dbu_to_microns [$core yMin]]
set x_high [ord::dbu_to_microns [$core xMax]]
set y_high [ord::dbu_to_microns [$core yMax]]

# Rows only, so no cluster lands on a macro or in the notch.
proc spare_site_free {block x y} {
  set point_x [ord::microns_to_dbu $x]
  set point_y [ord::microns_to_dbu $y]
  set in_row 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$point_x >= [$box xMin] && $point_x < [$box xMax] && $point_y >= [$box yMin] && $point_y < [$box yMax]} {
      set in_row 1
      break
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu 4.0]
    if {$point_x >= [$box xMin] - $halo && $point_x <= [$box xMax] + $halo
        && $point_y >= [$box yMin] - $halo && $point_y <= [$box yMax] + $halo} {
      return 0
    }
  }
  return 1
}

set clusters 0
for {set y [expr {$y_low + $pitch_um / 2}]} {$y < $y_high} {set y [expr {$y + $pitch_um}]} {
  for {set x [expr {$x_low + $pitch_um / 2}]} {$x < $x_high} {set x [expr {$x + $pitch_um}]} {
    if {![spare_site_free $block $x $y]} {
      continue
    }
    set tie [odb::dbInst_create $block $tie_master "spare_${clusters}_tie"]
    set low [odb::dbNet_create $block "spare_${clusters}_low"]
    [$tie findITerm L] connect $low
    $tie setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $tie setPlacementStatus PLACED
    set offset 0.0
    foreach name $spare_masters {
      set master [$db findMaster ${name}_ASAP7_75t_R]
      set spare [odb::dbInst_create $block $master "spare_${clusters}_[string tolower $name]"]
      foreach iterm [$spare getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $low
        }
      }
      set offset [expr {$offset + 1.0}]
      $spare setLocation [ord::microns_to_dbu [expr {$x + $offset}]] [ord::microns_to_dbu $y]
      $spare setPlacementStatus PLACED
    }
    incr clusters
  }
}
global_connect
puts "Spare cells: $clusters clusters of [llength $spare_masters] gates and a tie cell"
