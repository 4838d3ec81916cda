# banks at the corners
# The pin edges of all four banks face the central band: the upper pair as drawn
# (pins at the bottom), the lower pair mirrored about x (pins at the top).
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]

set banks [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $banks] != 4} {
  error "macros: expected four 512x64 banks, found [llength $banks]"
}
set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]

# the right pair and the upper pair snap inward to the site and row grid
set right_x [expr {$left + floor(($right - $left - $bank_width) / 0.48) * 0.48}]
set upper_y [expr {$bottom + floor(($top - $bottom - $bank_height) / 3.78) * 3.78}]

place_macro -macro_name [lindex $banks 0] -location [list $left $upper_y] -orientation R0 -exact
place_macro -macro_name [lindex $banks 1] -location [list $right_x $upper_y] -orientation R0 -exact
place_macro -macro_name [lindex $banks 2] -location [list $left $bottom] -orientation MX -exact
place_macro -macro_name [lindex $banks 3] -location [list $right_x $bottom] -orientation MX -exact

# halos
# 20 um along the pin edge leaves room to reach some 350 Metal2 pins from the band,
# and 10 um on the side that faces the central column. Outer edges sit on the core's.
set pin_halo 20.0
set side_halo 10.0
foreach name $banks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set y0 [expr {$y0 - $pin_halo}]
  } else {
    set y1 [expr {$y1 + $pin_halo}]
  }
  if {$x0 <= $left + 0.01} {
    set x1 [expr {$x1 + $side_halo}]
  } else {
    set x0 [expr {$x0 - $side_halo}]
  }
  odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $inst
  $inst setPlacementStatus FIRM
}
