# The spine carries every channel's port nets upright on Metal2, Metal4 and TopMetal1,
# and its width counts on 60% of their tracks, so the top keeps more of Metal2 and
# Metal3 than a partition does.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.1
set_global_routing_layer_adjustment TopMetal2 0.1

# Where cells stand, their pins take Metal2 and Metal3 tracks that the global router
# does not see: the band and the spine's outer quarters keep half of those layers back,
# and only the spine's middle half, which holds no cells, lends its Metal2 to the port nets.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set channel_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sga_channel"} {
    lappend channel_boxes [$inst getBBox]
  }
}
set spine_left [tcl::mathfunc::min {*}[lmap box $channel_boxes {$box xMax}]]
set spine_right [tcl::mathfunc::max {*}[lmap box $channel_boxes {$box xMin}]]
set band_bottom [tcl::mathfunc::max {*}[lmap box $channel_boxes {$box yMax}]]
set quarter [expr {($spine_right - $spine_left) / 4}]
set regions [list \
  [list [$core xMin] $band_bottom [$core xMax] [$core yMax]] \
  [list $spine_left [$core yMin] [expr {$spine_left + $quarter}] $band_bottom] \
  [list [expr {$spine_right - $quarter}] [$core yMin] $spine_right $band_bottom]]
foreach region $regions {
  set box [lmap value $region {expr {$value / $dbu}}]
  set_global_routing_region_adjustment $box -layer Metal2 -adjustment 0.5
  set_global_routing_region_adjustment $box -layer Metal3 -adjustment 0.45
}
