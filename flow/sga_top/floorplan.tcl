source $::env(FLOW_ROOT)/flow/common/scan_replace.tcl

# spine width
# Every net of a channel's port and the DMA port's data runs upright through the spine
# where it meets the band. Metal2 and Metal4 give a track each 0.48 um and TopMetal1
# one each 2.28 um; at the use that TOP_SPINE_TRACK_USE sets that gives the width.
set block [ord::get_db_block]
set crossing {}
set channel_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sga_channel"} {
    continue
  }
  set channel_master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$iterm isClocked]} {
      dict set crossing [$net getName] 1
    }
  }
}
set dma_ports [llength [lsearch -all [lmap b [$block getBTerms] {$b getName}] dma_*]]
set nets [expr {[dict size $crossing] + $dma_ports / 2}]
set tracks_per_um [expr {2 / 0.48 + 1 / 2.28}]
set spine [expr {ceil($nets / ($tracks_per_um * $::env(TOP_SPINE_TRACK_USE)) / 10.0) * 10.0}]
puts "floorplan: $nets nets cross the band's edge, spine $spine um"

# outline
# Two columns of two channels with the spine between, a 20 um plain channel between
# upper and lower partitions, and the north band taking what a 3:2 core leaves.
set dbu [$block getDbUnitsPerMicron]
set channel_width [expr {[$channel_master getWidth] / double($dbu)}]
set channel_height [expr {[$channel_master getHeight] / double($dbu)}]
set gap 20.0
set width [expr {ceil((2 * $channel_width + $spine) / 0.48) * 0.48}]
set height [expr {ceil($width / 1.5 / 3.78) * 3.78}]
set band [expr {$height - 2 * $channel_height - $gap}]
if {$band < 300.0} {
  error "floorplan: band of $band um is too low for the top's logic"
}
set margin_x 9.60
set margin_y 11.34
set core [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set die [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
puts [format "floorplan: core %.2f x %.2f um, band %.1f um" $width $height $band]

initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)
