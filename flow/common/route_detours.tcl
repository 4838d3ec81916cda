# Nets whose global route strays far from their pins: the half-perimeter of the box round
# a net's route guides against that of the box round its pins. The third top route sent
# port nets round a whole channel (5.19 mm for a 1.45 mm span, runs/top-route-3), which
# the placement's estimate could not show; this lists such nets before detailed routing.
# A net is listed when its guides' box is at least twice its pins' box and 500 um longer.
proc ::route_detours {report_file} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set rows {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    incr routed
    set gx0 1e18; set gy0 1e18; set gx1 -1e18; set gy1 -1e18
    foreach g $guides {
      set b [$g getBox]
      set gx0 [expr {min($gx0, [$b xMin])}]; set gy0 [expr {min($gy0, [$b yMin])}]
      set gx1 [expr {max($gx1, [$b xMax])}]; set gy1 [expr {max($gy1, [$b yMax])}]
    }
    set px0 1e18; set py0 1e18; set px1 -1e18; set py1 -1e18
    foreach it [$net getITerms] {
      lassign [$it getAvgXY] ok x y
      if {!$ok} { set b [[$it getInst] getBBox]; set x [$b xCenter]; set y [$b yCenter] }
      set px0 [expr {min($px0, $x)}]; set py0 [expr {min($py0, $y)}]
      set px1 [expr {max($px1, $x)}]; set py1 [expr {max($py1, $y)}]
    }
    foreach bt [$net getBTerms] {
      set b [$bt getBBox]
      set px0 [expr {min($px0, [$b xMin])}]; set py0 [expr {min($py0, [$b yMin])}]
      set px1 [expr {max($px1, [$b xMax])}]; set py1 [expr {max($py1, [$b yMax])}]
    }
    if {$px0 > $px1} continue
    set guide_hp [expr {(($gx1 - $gx0) + ($gy1 - $gy0)) / $dbu}]
    set pin_hp [expr {(($px1 - $px0) + ($py1 - $py0)) / $dbu}]
    if {$guide_hp >= 2 * $pin_hp && $guide_hp >= $pin_hp + 500.0} {
      lappend rows [list [$net getName] $pin_hp $guide_hp \
        [format "%.1f %.1f %.1f %.1f" [expr {$gx0 / $dbu}] [expr {$gy0 / $dbu}] \
          [expr {$gx1 / $dbu}] [expr {$gy1 / $dbu}]]]
    }
  }
  set rows [lsort -real -decreasing -index 2 $rows]
  set f [open $report_file w]
  puts $f "route detours: [llength $rows] of $routed routed signal nets"
  puts $f [format "%-60s %10s %10s  %s" net pins_um guides_um guide_box_um]
  foreach row $rows {
    lassign $row name pin_hp guide_hp box
    puts $f [format "%-60s %10.1f %10.1f  %s" $name $pin_hp $guide_hp $box]
  }
  close $f
  puts "route detours: [llength $rows] of $routed routed signal nets (see $report_file)"
  return [llength $rows]
}
