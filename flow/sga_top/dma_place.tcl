# dma port fence
# The global placer kept the fence clear, and its cells stand where it drew them.
# Here they and the buffers that serve only them move inside the fence.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set region [$block findRegion dma_port]
set fence [lindex [$region getBoundaries] 0]

# buffers that serve only the fence
# Buffers and inverters whose nets reach nothing but the fence, other such cells and the
# DMA pins join it, chains of them included.
proc fence_member {inst} {
  return [expr {[$inst getRegion] ne "NULL"}]
}
set candidates [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[fence_member $inst] || [$master getType] ne "CORE" || [$master isSequential]} {
    continue
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
    } else {
      incr inputs
    }
  }
  if {$inputs == 1 && $outputs == 1} {
    dict set candidates $inst 1
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [dict keys $candidates] {
    set inside 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other ne $iterm && ![fence_member $other_inst] && ![dict exists $candidates $other_inst]} {
          set inside 0
        }
      }
      foreach bterm [$net getBTerms] {
        if {![string match dma_* [$bterm getName]]} {
          set inside 0
        }
      }
    }
    if {!$inside} {
      dict unset candidates $inst
      set changed 1
    }
  }
}
foreach inst [dict keys $candidates] {
  $region addInst $inst
}

# members into the fence
# The global placer of this release cannot place a region's cells (it reads a region's
# free area as negative where the core holds blocks), so the members are placed here.
# Each round takes every member to the mean of its nets' centres, with the pins outside
# held at the fence's edge, and spreads them again: rows by height, then places along
# each row, each in proportion to the cells' area. The detailed placer legalizes them.
set members [$region getRegionInsts]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set core [$block getCoreArea]
set rows [expr {int([$fence getDY] / $row_height)}]
set area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}

proc spread_rows {members targets fence rows row_height site_width core area} {
  set filled 0.0
  set row_cells [dict create]
  foreach item [lsort -real -index 2 [lmap inst $members {
    list $inst {*}[dict get $targets $inst]
  }]] {
    lassign $item inst x
    set master [$inst getMaster]
    set row [expr {min($rows - 1, int($filled / $area * $rows))}]
    dict lappend row_cells $row [list $inst $x]
    set filled [expr {$filled + double([$master getWidth]) * [$master getHeight]}]
  }
  dict for {row cells} $row_cells {
    set width 0
    foreach item $cells {
      incr width [[[lindex $item 0] getMaster] getWidth]
    }
    set stretch [expr {double([$fence getDX]) / $width}]
    set y [expr {[$fence yMin] + $row * $row_height}]
    set used 0
    foreach item [lsort -real -index 1 $cells] {
      set inst [lindex $item 0]
      set x [expr {[$fence xMin] + int($used * $stretch)}]
      set x [expr {[$core xMin] + int(ceil(double($x - [$core xMin]) / $site_width)) * $site_width}]
      $inst setLocation $x $y
      incr used [[$inst getMaster] getWidth]
    }
  }
}

set targets [dict create]
foreach inst $members {
  dict set targets $inst [lrange [$inst getLocation] 0 1]
}
spread_rows $members $targets $fence $rows $row_height $site_width $core $area

# nets of the members, high fanout ones (selects, resets) aside
set member_nets [dict create]
foreach inst $members {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= $::env(TOP_DMA_PLACE_FANOUT)} {
      dict lappend member_nets $inst $net
    }
  }
}
set x_low [$fence xMin]
set x_high [$fence xMax]
set y_low [$fence yMin]
set y_high [$fence yMax]
for {set round 0} {$round < $::env(TOP_DMA_PLACE_ROUNDS)} {incr round} {
  set centres [dict create]
  set targets [dict create]
  dict for {inst nets} $member_nets {
    set sum_x 0.0
    set sum_y 0.0
    foreach net $nets {
      if {![dict exists $centres $net]} {
        set net_x 0.0
        set net_y 0.0
        set pins 0
        foreach iterm [$net getITerms] {
          lassign [[$iterm getInst] getLocation] x y
          set net_x [expr {$net_x + min(max($x, $x_low), $x_high)}]
          set net_y [expr {$net_y + min(max($y, $y_low), $y_high)}]
          incr pins
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set net_x [expr {$net_x + min(max([$box xMin], $x_low), $x_high)}]
          set net_y [expr {$net_y + min(max([$box yMin], $y_low), $y_high)}]
          incr pins
        }
        dict set centres $net [list [expr {$net_x / $pins}] [expr {$net_y / $pins}]]
      }
      lassign [dict get $centres $net] net_x net_y
      set sum_x [expr {$sum_x + $net_x}]
      set sum_y [expr {$sum_y + $net_y}]
    }
    dict set targets $inst [list [expr {$sum_x / [llength $nets]}] [expr {$sum_y / [llength $nets]}]]
  }
  foreach inst $members {
    if {![dict exists $targets $inst]} {
      dict set targets $inst [lrange [$inst getLocation] 0 1]
    }
  }
  spread_rows $members $targets $fence $rows $row_height $site_width $core $area
}
puts [format "dma_place: %d cells, %.0f um2 in %d rows of a %.1f x %.1f um fence, %d rounds" \
  [llength $members] [expr {$area / $dbu / $dbu}] $rows [expr {[$fence getDX] / $dbu}] \
  [expr {[$fence getDY] / $dbu}] $::env(TOP_DMA_PLACE_ROUNDS)]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box xMin] == [$fence xMin] && [$box yMin] == [$fence yMin] && \
      [$box xMax] == [$fence xMax] && [$box yMax] == [$fence yMax]} {
    odb::dbBlockage_destroy $blockage
  }
}

set outside 0
foreach inst $members {
  set box [$inst getBBox]
  if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || \
      [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
    incr outside
  }
}
puts "dma_place: $outside cells outside the fence"
estimate_parasitics -placement

source $::env(FLOW_ROOT)/flow/common/post_global_place.tcl
