# channels in two columns of two, port edges facing the spine
# The left pair stands as drawn (ports east), the right pair mirrored about y (ports west).
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set left [expr {[$core xMin] / $dbu}]
set bottom [expr {[$core yMin] / $dbu}]
set right [expr {[$core xMax] / $dbu}]
set top [expr {[$core yMax] / $dbu}]

set channels [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "sga_channel" ? [$inst getName] : [continue]}
}]]
set master [[$block findInst [lindex $channels 0]] getMaster]
set channel_width [expr {[$master getWidth] / $dbu}]
set channel_height [expr {[$master getHeight] / $dbu}]
set gap 20.0
set upper_y [expr {$bottom + ceil(($channel_height + $gap) / 3.78) * 3.78}]
set right_x [expr {$left + floor(($right - $left - $channel_width) / 0.48) * 0.48}]

place_macro -macro_name [lindex $channels 0] -location [list $left $upper_y] -orientation R0 -exact
place_macro -macro_name [lindex $channels 1] -location [list $right_x $upper_y] -orientation MY -exact
place_macro -macro_name [lindex $channels 2] -location [list $left $bottom] -orientation R0 -exact
place_macro -macro_name [lindex $channels 3] -location [list $right_x $bottom] -orientation MY -exact

# link macros side by side at the band's centre, pins down toward the spine
set links [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match RM_IHPSG13_1P_512x16* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set link_master [[$block findInst [lindex $links 0]] getMaster]
set link_width [expr {[$link_master getWidth] / $dbu}]
set link_height [expr {[$link_master getHeight] / $dbu}]
set band_bottom [expr {$upper_y + $channel_height}]
set link_y [expr {$bottom + round((($band_bottom + $top) / 2 - $link_height / 2 - $bottom) / 3.78) * 3.78}]
set centre [expr {($left + $right) / 2}]
set link_x0 [expr {$left + round(($centre - $link_width - 20.0 - $left) / 0.48) * 0.48}]
set link_x1 [expr {$left + round(($centre + 20.0 - $left) / 0.48) * 0.48}]
place_macro -macro_name [lindex $links 0] -location [list $link_x0 $link_y] -orientation R0 -exact
place_macro -macro_name [lindex $links 1] -location [list $link_x1 $link_y] -orientation R0 -exact

foreach name [concat $channels $links] {
  [$block findInst $name] setPlacementStatus FIRM
}
