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

# Soft blockages keep the global placer's cells off the spine's top and the band's strip
# just above it, while repair buffers may still stand there. The third route sent 19 of
# the upper channels' port nets round the channels (one 5.19 mm for a 1.45 mm span),
# since the spine's outer quarters were packed to 86 to 95% where they meet the band and
# Metal4 overflowed there (runs/top-route-3). With the outer quarters free of the
# placer's cells, their Metal2 tracks, which the cells' pins took, carry port nets too.
# TOP_SPINE_SOFT_HEIGHT reaches down from the band's bottom over the outer quarters, and
# TOP_MOUTH_HEIGHT up from it over the spine's width.
set spine_soft [expr {round($::env(TOP_SPINE_SOFT_HEIGHT) * $dbu)}]
set mouth [expr {round($::env(TOP_MOUTH_HEIGHT) * $dbu)}]
if {$spine_soft > 0} {
  set low [expr {max([$core yMin], $band_bottom - $spine_soft)}]
  foreach box [list \
    [list $spine_left $low [lindex $::spine_strip 0] $band_bottom] \
    [list [lindex $::spine_strip 2] $low $spine_right $band_bottom]] {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
  }
  puts [format "keepouts: spine's outer quarters soft from %.1f to %.1f um" \
    [expr {$low / $dbu}] [expr {$band_bottom / $dbu}]]
}
if {$mouth > 0} {
  set blockage [odb::dbBlockage_create $block $spine_left $band_bottom $spine_right \
    [expr {min([$core yMax], $band_bottom + $mouth)}]]
  $blockage setSoft
  puts [format "keepouts: mouth soft from %.1f to %.1f um" \
    [expr {$band_bottom / $dbu}] [expr {($band_bottom + $mouth) / $dbu}]]
}
