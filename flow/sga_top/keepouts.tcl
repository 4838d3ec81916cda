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
