# ports by edge and interface
# Cluster buses and the core clock and reset on the north edge, the DMA port with its
# clock and reset on the south edge below the spine, BIST and test on the west edge
# within the band.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# ports evenly from one point to another along an edge, on that edge's track grid
proc spread {names layer edge from to} {
  set step [expr {($to - $from) / ([llength $names] + 1)}]
  set pitch [expr {$edge in {north south} ? 0.48 : 0.42}]
  if {abs($step) < 2 * $pitch} {
    error "pins: [llength $names] ports do not fit $edge between $from and $to"
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set position $from
  foreach name $names {
    set position [expr {$position + $step}]
    set along [expr {round($position / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / $dbu}]] }
      south { set location [list $along [expr {[$die yMin] / $dbu}]] }
      west { set location [list [expr {[$die xMin] / $dbu}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

# north
# The cluster buses meet the splitter, the link macros and the merger at the band's
# centre, so their ports stand within 700 um of it rather than along the whole edge.
set north [port_bits {cmd0_* cmd1_* push_* clk rst_n pull_* cmd2_* cmd3_*}]
set north_centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
spread $north Metal2 north [expr {$north_centre - 700.0}] [expr {$north_centre + 700.0}]

# south, under the spine
set channel [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "sga_channel" ? [$inst getMaster] : [continue]}
}] 0]
set spine [expr {([$core dx] - 2 * [$channel getWidth]) / $dbu}]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set spine_left [expr {$centre - $spine / 2 + 10.0}]
set spine_right [expr {$centre + $spine / 2 - 10.0}]
set south [port_bits {dma_in_* dma_clk dma_rst_n dma_out_*}]
spread $south Metal2 south $spine_left $spine_right

# west, within the band
set band_bottom [expr {[$core yMax] / $dbu - 300.0}]
set west [port_bits {bist_* test_mode scan_en scan_in* scan_out*}]
spread $west Metal3 west $band_bottom [expr {[$core yMax] / $dbu - 10.0}]

if {[llength [concat $north $south $west]] != [llength [$block getBTerms]]} {
  error "pins: [llength [concat $north $south $west]] of [llength [$block getBTerms]] ports placed"
}
