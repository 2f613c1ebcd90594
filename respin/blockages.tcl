# SESSION TABLE DENSITY
# The session table's match logic and its clock gates pack below the notch, where every route
# between the arms passes. A partial blockage there keeps the placer to half the rows, so that global
# routing keeps the platform's reserve on M2, M4 and M6. It is soft, so that legalization may still
# use the rows, and the taps and spares under it stand.
set block [ord::get_db_block]
lassign $::env(SESSION_BLOCKAGE) x0 y0 x1 y1
set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
  [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
$blockage setMaxDensity $::env(SESSION_BLOCKAGE_DENSITY)
$blockage setSoft
puts "Partial blockage over the session table: ($x0, $y0) to ($x1, $y1) at $::env(SESSION_BLOCKAGE_DENSITY)%"
