source $::env(FLOW_ROOT)/flow/common/scan_replace.tcl

# core size
# Macros and cells, scan flops included, fill CHANNEL_UTILIZATION of a core twice as
# wide as it is high. The four banks need at least 2 x 784.48 um plus a 60 um column
# across, and 2 x 191.34 um plus a 160 um band upright.
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set height [expr {sqrt($area / $::env(CHANNEL_UTILIZATION) / 2.0)}]
set width [expr {2.0 * $height}]
set width [expr {max($width, 2 * 784.48 + 60.0)}]
set height [expr {max($height, 2 * 191.34 + 160.0)}]

# sites are 0.48 um wide and rows 3.78 um high
set width [expr {ceil($width / 0.48) * 0.48}]
set height [expr {ceil($height / 3.78) * 3.78}]
set margin_x 4.32
set margin_y 3.78
set core [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set die [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
puts [format "floorplan: %.0f um2 of instances, core %.2f x %.2f um" $area $width $height]

initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)
