# keep-outs
# Set after the macro placer's own check, which counts a keep-out over a macro twice.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set blocks [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]

# No cells over a channel or the plain channels beside it; 10 um round each channel
# and the link macros, 20 um on the link macros' pin edge.
foreach name $blocks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set below [expr {[string match RM_* [[$inst getMaster] getName]] ? 20.0 : 10.0}]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - round(10.0 * $dbu))}] \
    [expr {max([$core yMin], [$box yMin] - round($below * $dbu))}] \
    [expr {min([$core xMax], [$box xMax] + round(10.0 * $dbu))}] \
    [expr {min([$core yMax], [$box yMax] + round(10.0 * $dbu))}] $inst
}

# The spine's middle half carries the channels' port nets upright to the band, and holds
# no cells: the first top route packed the spine with cells to 60% and its nets met their
# pins on Metal2, where the router left 23,122 shorts after its first pass (runs/top-route-1).
# Cells that the port nets need stand in the quarters beside the channels' port edges.
set channel_boxes [lmap name $blocks {
  set inst [$block findInst $name]
  expr {[[$inst getMaster] getName] eq "sga_channel" ? [$inst getBBox] : [continue]}
}]
set spine_left [tcl::mathfunc::min {*}[lmap box $channel_boxes {$box xMax}]]
set spine_right [tcl::mathfunc::max {*}[lmap box $channel_boxes {$box xMin}]]
set band_bottom [tcl::mathfunc::max {*}[lmap box $channel_boxes {$box yMax}]]
set quarter [expr {($spine_right - $spine_left) / 4}]
set ::spine_strip [list [expr {$spine_left + $quarter}] [$core yMin] \
  [expr {$spine_right - $quarter}] $band_bottom]
odb::dbBlockage_create $block {*}$::spine_strip
puts [format "keepouts: spine strip %.1f to %.1f um, up to %.1f um" \
  [expr {[lindex $::spine_strip 0] / $dbu}] [expr {[lindex $::spine_strip 2] / $dbu}] \
  [expr {$band_bottom / $dbu}]]
