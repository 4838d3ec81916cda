# Usage: CHECK_ODB=placed.odb CHECK_CONFIG=flow/LEVEL/config.mk openroad -exit scripts/check_floorplan.tcl
set failures {}
proc fail {message} {
  global failures
  puts "FAIL: $message"
  lappend failures $message
}

# flow settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# targets by level
set targets {
  sga_channel {
    utilization {0.49 0.55} aspect {1.8 2.2} port_edges {east}
    max_layer Metal5 supply_pin_layer TopMetal1 pin_halo 20.0
  }
  sga_top {
    utilization {0.60 0.85} aspect {1.35 1.65} port_edges {north south west}
    max_layer TopMetal2 supply_pin_layer TopMetal2 pin_halo 10.0
  }
}
if {![dict exists $targets $design]} {
  error "check_floorplan: no targets for $design"
}
set target [dict get $targets $design]

# utilization: cells and macros over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {$area / $core_area}]
lassign [dict get $target utilization] low high
puts [format "utilization %.3f, core %.1f x %.1f um" $utilization [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.3f outside %.2f to %.2f" $utilization $low $high]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
lassign [dict get $target aspect] low high
if {$aspect < $low || $aspect > $high} {
  fail [format "core aspect %.2f outside %.2f to %.2f" $aspect $low $high]
}

# macro orientation: every pin edge faces the core's centre line
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set banks {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
    continue
  }
  lappend banks $inst
  set box [$inst getBBox]
  set pins_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pins_y [lindex [$iterm getAvgXY] 2]
    }
  }
  set pin_y [expr {([tcl::mathop::+ {*}$pins_y]) / double([llength $pins_y])}]
  set bank_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($pin_y - $centre_y) >= abs($bank_y - $centre_y)} {
    fail "bank [$inst getName] ([$inst getOrient]) faces its pins away from the band"
  }
  set expected [expr {$bank_y > $centre_y ? "R0" : "MX"}]
  if {$design eq "sga_channel" && [$inst getOrient] ne $expected} {
    fail "bank [$inst getName] is [$inst getOrient], not $expected"
  }

  # keep-out along the pin edge
  set halo [expr {[dict get $target pin_halo] * $dbu}]
  set edge_y [expr {$bank_y > $centre_y ? [$box yMin] - $halo / 2 : [$box yMax] + $halo / 2}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area_box [$blockage getBBox]
    if {[$area_box xMin] <= [$box xMin] && [$area_box xMax] >= [$box xMax]
        && [$area_box yMin] <= $edge_y && [$area_box yMax] >= $edge_y} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "bank [$inst getName] has no keep-out along its pin edge"
  }
}
if {$design eq "sga_channel" && [llength $banks] != 4} {
  fail "[llength $banks] banks, not four"
}

# channels: ports face the spine, and the plain channel between a column's pair
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set channels [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "sga_channel" ? $inst : [continue]}
}]
foreach inst $channels {
  set box [$inst getBBox]
  set expected [expr {([$box xMin] + [$box xMax]) / 2.0 < $centre_x ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} {
    fail "channel [$inst getName] is [$inst getOrient], not $expected"
  }
  foreach other $channels {
    set other_box [$other getBBox]
    if {[$other_box xMin] == [$box xMin] && [$other_box yMin] > [$box yMax]
        && ([$other_box yMin] - [$box yMax]) / $dbu > 30.0} {
      fail "plain channel above [$inst getName] is wider than 30 um"
    }
  }
}
if {$design eq "sga_top" && [llength $channels] != 4} {
  fail "[llength $channels] channels, not four"
}

# cells off the banks and their keep-outs
set inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {![$blockage isSoft] && $x > [$keep xMin] && $x < [$keep xMax] && $y > [$keep yMin] && $y < [$keep yMax]} {
      incr inside
      if {$inside <= 5} {
        puts "in keep-out: [$inst getName] ([[$inst getMaster] getName]) at [expr {$x / $dbu}] [expr {$y / $dbu}]"
      }
      break
    }
  }
}
if {$inside > 0} {
  fail "$inside cells stand in keep-outs"
}

# members of a placement region stand inside it
foreach region [$block getRegions] {
  set outside 0
  foreach inst [$region getRegionInsts] {
    set box [$inst getBBox]
    set held 0
    foreach fence [$region getBoundaries] {
      if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] && \
          [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
        set held 1
      }
    }
    if {!$held} {
      incr outside
    }
  }
  if {$outside > 0} {
    fail "$outside cells of region [$region getName] stand outside it"
  }
}

# port sides and layers
set band_low [$core yMin]
set band_high [$core yMax]
if {$design eq "sga_channel"} {
  foreach inst $banks {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set band_low [expr {max($band_low, [$box yMax])}]
    } else {
      set band_high [expr {min($band_high, [$box yMin])}]
    }
  }
}
set max_level [[[ord::get_db_tech] findLayer [dict get $target max_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {$supply} {
        if {[$layer getName] ne [dict get $target supply_pin_layer]} {
          fail "supply pin $name on [$layer getName]"
        }
        continue
      }
      if {[$layer getRoutingLevel] > $max_level || [$layer getRoutingLevel] < 2} {
        fail "port $name on [$layer getName]"
      }
      set edges {}
      if {[$shape xMax] >= [$die xMax]} { lappend edges east }
      if {[$shape xMin] <= [$die xMin]} { lappend edges west }
      if {[$shape yMax] >= [$die yMax]} { lappend edges north }
      if {[$shape yMin] <= [$die yMin]} { lappend edges south }
      set allowed 0
      foreach edge $edges {
        if {$edge in [dict get $target port_edges]} {
          set allowed 1
        }
      }
      if {!$allowed} {
        fail "port $name is on [expr {[llength $edges] ? $edges : {no edge}}]"
      }
      if {$design eq "sga_channel" && ([$shape yMin] < $band_low || [$shape yMax] > $band_high)} {
        fail "port $name lies outside the band"
      }
    }
    if {[$pin getPlacementStatus] ni {PLACED FIXED FIRM LOCKED}} {
      fail "port $name is not placed"
    }
  }
}

# loads of a net, looking through buffers and inverter pairs that repair adds
# nets that carry scan_en through buffers and inverters
set enable_nets [dict create]
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $enable_nets $net]} {
    continue
  }
  dict set enable_nets $net 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
}

# A chain passes buffers, inverters and the gates that hold it still outside shift,
# whose other inputs are all on scan_en.
proc passes {iterm} {
  global enable_nets
  set inst [$iterm getInst]
  if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
    return 1
  }
  if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach other [$inst getITerms] {
    set net [$other getNet]
    if {$other eq $iterm || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$other isOutputSignal]} {
      continue
    }
    if {![dict exists $enable_nets $net]} {
      return 0
    }
  }
  return 1
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[passes $iterm]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[sinks [$out getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

# scan: every flop is a scan flop, and each chain runs from its input to its output
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    fail "[$inst getName] is a plain flop"
  }
  if {[string match sg13g2_sdf* $master]} {
    dict set flops [$inst getName] 0
  }
}
set enables {}
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach iterm [sinks $scan_en_net] {
  if {[string match *dbITerm* $iterm] && [[$iterm getMTerm] getName] eq "SCE"} {
    dict set enables [[$iterm getInst] getName] 1
  }
}
dict for {name seen} $flops {
  if {![dict exists $enables $name]} {
    fail "$name SCE is not on scan_en"
  }
}
set chains 0
set chained 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {$net ne "NULL"} {
    set next "NULL"
    set ends {}
    foreach sink [sinks $net] {
      if {[string match *dbBTerm* $sink]} {
        lappend ends [$sink getName]
        continue
      }
      if {[[$sink getMTerm] getName] eq "scan_in" && [[[$sink getInst] getMaster] isBlock]} {
        set next [[[$sink getInst] findITerm scan_out] getNet]
        puts "chain [$bterm getName] passes through [[$sink getInst] getName]"
      }
      if {[[$sink getMTerm] getName] eq "SCD"} {
        set inst [$sink getInst]
        if {[dict get $flops [$inst getName]]} {
          fail "chain from [$bterm getName] loops at [$inst getName]"
          break
        }
        dict set flops [$inst getName] 1
        incr length
        set next [[$inst findITerm Q] getNet]
      }
    }
    if {$next eq "NULL"} {
      if {![llength [lsearch -all -inline $ends scan_out*]]} {
        fail "chain from [$bterm getName] ends at no scan output after $length flops"
      }
      break
    }
    set net $next
  }
  incr chains
  incr chained $length
  puts "chain [$bterm getName]: $length flops"
}
set unchained [llength [lmap {name seen} $flops {expr {$seen ? [continue] : $name}}]]
if {$chains == 0 || $unchained > 0} {
  fail "$unchained of [dict size $flops] scan flops are on no chain ($chains chains)"
}

# flow settings
proc setting {name} {
  global settings
  return [expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]
}
if {[setting MAX_ROUTING_LAYER] ne [dict get $target max_layer]} {
  fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not [dict get $target max_layer]"
}
if {[setting MIN_ROUTING_LAYER] ne "Metal2"} {
  fail "MIN_ROUTING_LAYER is [setting MIN_ROUTING_LAYER], not Metal2"
}
if {[setting CTS_CLUSTER_SIZE] eq "" || [setting CTS_CLUSTER_SIZE] > 8} {
  fail "CTS_CLUSTER_SIZE is '[setting CTS_CLUSTER_SIZE]', the fanout limit is 8"
}
if {[string match *decap* [setting FILL_CELLS]]} {
  fail "FILL_CELLS holds decap cells"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures in $::env(CHECK_ODB)"
  exit 1
}
puts "check_floorplan: $design clean"
