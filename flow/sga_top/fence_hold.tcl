# fence stragglers
# The detailed placer of this release takes a cell whose bottom edge lies on a region's
# top edge for inside it, and leaves some of the fence's members in the row above it
# (16 in top-route-7). Each moves to the nearest free sites in a row inside the fence.
set block [ord::get_db_block]
set region [$block findRegion dma_port]
set fence [lindex [$region getBoundaries] 0]

set stragglers {}
foreach inst [$region getRegionInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || \
      [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
    lappend stragglers $inst
  }
}

# free sites in the fence's rows
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
    lappend rows $row
  }
}
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] <= [$fence xMin] || [$box xMin] >= [$fence xMax] || \
      [$box yMax] <= [$fence yMin] || [$box yMin] >= [$fence yMax] || [lsearch -exact $stragglers $inst] >= 0} {
    continue
  }
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set moved 0
foreach inst $stragglers {
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set best {}
  foreach row $rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set low [expr {max([$box xMin], [$fence xMin])}]
    set low [expr {$origin + int(ceil(double($low - $origin) / $site)) * $site}]
    set high [expr {min([$box xMax], [$fence xMax])}]
    set used [lsort -integer -index 0 [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]]
    lappend used [list $high $high]
    set start $low
    foreach span $used {
      lassign $span left right
      if {$left - $start >= $width} {
        set place [expr {min(max($x, $start), $left - $width)}]
        set place [expr {$origin + int(floor(double($place - $origin) / $site)) * $site}]
        if {$place < $start} {
          set place [expr {$start}]
        }
        if {$place + $width <= $left} {
          set cost [expr {abs($place - $x) + abs([$box yMin] - $y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $place [$box yMin] [$row getOrient]]
          }
        }
      }
      if {$right > $start} {
        set right [expr {$origin + int(ceil(double($right - $origin) / $site)) * $site}]
        set start [expr {max($start, $right)}]
      }
    }
  }
  if {$best eq ""} {
    error "fence_hold: no free sites in the fence for [$inst getName]"
  }
  lassign $best cost place row_y orient
  $inst setOrient $orient
  $inst setLocation $place $row_y
  $inst setPlacementStatus PLACED
  dict lappend taken $row_y [list $place [expr {$place + $width}]]
  incr moved
}
puts "fence_hold: $moved cells moved into the fence"

source $::env(FLOW_ROOT)/flow/common/connect_supplies.tcl
