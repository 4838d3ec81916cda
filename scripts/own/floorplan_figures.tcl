# Usage: openroad -exit floorplan_figures.tcl, with FLOORPLAN_ODB set, or FLOORPLAN_DEF and
# FLOORPLAN_LEFS for the test cases.
proc fail {message} {
  puts "FLOORPLAN_RESULT FAIL $message"
  exit 1
}

set errors {}
proc error_line {message} {
  global errors
  puts "error: $message"
  lappend errors $message
}

proc figure {name value} {
  puts [format "FIGURE %s %.4g" $name $value]
}

# layout
if {[info exists ::env(FLOORPLAN_ODB)]} {
  if {![file isfile $::env(FLOORPLAN_ODB)]} {
    fail "missing input $::env(FLOORPLAN_ODB)"
  }
  set source $::env(FLOORPLAN_ODB)
  if {[catch {read_db $source} message]} {
    fail "cannot read $source: $message"
  }
} elseif {[info exists ::env(FLOORPLAN_DEF)] && [info exists ::env(FLOORPLAN_LEFS)]} {
  foreach path [concat $::env(FLOORPLAN_LEFS) $::env(FLOORPLAN_DEF)] {
    if {![file isfile $path]} {
      fail "missing input $path"
    }
  }
  foreach lef $::env(FLOORPLAN_LEFS) {
    read_lef $lef
  }
  set source $::env(FLOORPLAN_DEF)
  if {[catch {read_def $source} message]} {
    fail "cannot read $source: $message"
  }
} else {
  fail "set FLOORPLAN_ODB, or FLOORPLAN_DEF and FLOORPLAN_LEFS"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $source"
}
set design [$block getName]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# targets: outline width over height, and the channel's utilization
set targets {
  sga_channel {ratio 2.0 utilization 0.52 utilization_low 0.47 utilization_high 0.57}
  sga_top {ratio 1.5 gap 30.0}
}
if {![dict exists $targets $design]} {
  fail "no targets for a design named $design"
}
set target [dict get $targets $design]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
if {$die_width <= 0 || $die_height <= 0 || $core_area <= 0} {
  fail "$design has no die or core area"
}
set ratio [expr {$die_width / $die_height}]
puts [format "%s: die %.1f x %.1f um, core %.1f x %.1f um" $design $die_width $die_height \
  [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
figure outline_ratio $ratio
set planned [dict get $target ratio]
if {abs($ratio / $planned - 1.0) > 0.10} {
  error_line [format "outline ratio %.3f is more than 10%% from %.2f" $ratio $planned]
}

# utilization: standard cells and macros over the core, physical-only cells aside
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    continue
  }
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "%d cells of %.0f um2 and %d macros of %.0f um2 in a core of %.0f um2" \
  $cells $cell_area $macros $macro_area $core_area]
figure utilization_pct [expr {100.0 * $utilization}]
if {[dict exists $target utilization]} {
  if {$cells + $macros == 0} {
    error_line "no cell or macro is placed"
  }
  set low [dict get $target utilization_low]
  set high [dict get $target utilization_high]
  puts [format "utilization %.1f%% against the plan's %.0f%%" [expr {100.0 * $utilization}] \
    [expr {100.0 * [dict get $target utilization]}]]
  if {$utilization < $low || $utilization > $high} {
    error_line [format "utilization %.1f%% is outside %.0f to %.0f%%" [expr {100.0 * $utilization}] \
      [expr {100.0 * $low}] [expr {100.0 * $high}]]
  }
}

# plain channels between an upper and a lower partition of one column
if {[dict exists $target gap]} {
  set channels {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sga_channel"} {
      if {![$inst isPlaced]} {
        error_line "channel [$inst getName] is not placed"
      }
      lappend channels $inst
    }
  }
  if {[llength $channels] != 4} {
    error_line "[llength $channels] sga_channel instances, not four"
  }
  set pairs 0
  foreach lower $channels {
    set lower_box [$lower getBBox]
    set above {}
    foreach upper $channels {
      set upper_box [$upper getBBox]
      set overlap [expr {min([$lower_box xMax], [$upper_box xMax]) - max([$lower_box xMin], [$upper_box xMin])}]
      if {$upper ne $lower && $overlap > 0 && [$upper_box yMin] > [$lower_box yMin]} {
        lappend above $upper
      }
    }
    if {![llength $above]} {
      continue
    }
    set nearest [lindex [lsort -command {apply {{a b} {
      expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
    }}} $above] 0]
    set gap [expr {([[$nearest getBBox] yMin] - [$lower_box yMax]) / $dbu}]
    incr pairs
    puts [format "plain channel between %s and %s above it: %.2f um" [$lower getName] [$nearest getName] $gap]
    figure "channel_gap_[$lower getName]_um" $gap
    if {$gap < 0} {
      error_line [format "%s overlaps %s by %.2f um" [$lower getName] [$nearest getName] [expr {-$gap}]]
    } elseif {$gap > [dict get $target gap]} {
      error_line [format "plain channel between %s and %s is %.2f um, over %.0f um" \
        [$lower getName] [$nearest getName] $gap [dict get $target gap]]
    }
  }
  if {$pairs != 2} {
    error_line "$pairs upper and lower pairs of partitions, not two columns of two"
  }
}

if {[llength $errors]} {
  puts "FLOORPLAN_RESULT FAIL [llength $errors] errors in $design ($source)"
  exit 1
}
puts "FLOORPLAN_RESULT PASS $design ($source)"
