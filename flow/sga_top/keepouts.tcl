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
set spine_bottom [$core yMin]

# dma port region
# The DMA domain of the port stands in a fence at the spine's south end, beside its pins.
# Left free, the placer drew the ingress FIFO entries up to the band, where their data
# nets ran the spine's whole height and the entries crowded its mouth, and the global
# route overflowed there (runs/top-route-5). The fence takes the flops clocked by dma_clk
# and their clock gates, the ingress read selects, and the logic cells that read only
# from these and the DMA pins. The egress read side stays with its FIFO entries in the
# band, since its selects and its multiplexer's data would otherwise cross the spine
# twice in one dma_clk cycle, and only its output registers' nets run to the pins.
if {$::env(TOP_DMA_REGION_UTILIZATION) > 0} {
  set dma_clock [$block findNet $::env(TOP_DMA_REGION_CLOCK)]
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $::env(TOP_DMA_REGION_EXTRA) {
      if {[string match $pattern $name]} {
        dict set members $name 1
      }
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set output [$inst findITerm Q]
    set output [expr {$output ne "NULL" && [$output getNet] ne "NULL" ? [[$output getNet] getName] : ""}]
    set excluded 0
    foreach pattern $::env(TOP_DMA_REGION_EXCLUDE) {
      if {[string match $pattern $name] || [string match $pattern $output]} {
        set excluded 1
      }
    }
    if {$excluded} {
      continue
    }
    set clock_net [$clock_pin getNet]
    if {$clock_net eq $dma_clock} {
      dict set members $name 1
      continue
    }
    foreach driver [$clock_net getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match *lgcp* [[$gate getMaster] getName]] && \
          [[$gate findITerm CLK] getNet] eq $dma_clock} {
        dict set members $name 1
        dict set members [$gate getName] 1
      }
    }
  }
  set seeds [dict size $members]

  # the core half's read control
  # The ingress read selects, the read pointer, the beat count and the slot toggle move on
  # each pop, which is decided from the head entry's header and from registers in the band.
  # With the decision in the band, the header crossed the spine and came back in one core
  # cycle (runs/top-route-6). Here the logic that drives the nets named in
  # TOP_DMA_REGION_CONE joins the fence, and so does the logic that drives the fence's
  # registers, each cell once all its loads stand inside, so that only register outputs
  # and the decision itself cross the spine. Nets over TOP_DMA_PLACE_FANOUT loads (resets,
  # scan enable) are not followed.
  set cone [dict create]
  set stack {}
  foreach name $::env(TOP_DMA_REGION_CONE) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "keepouts: no net $name in the netlist"
    }
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        dict set members [$inst getName] 1
        lappend stack $inst
      }
    }
  }
  foreach name [dict keys $members] {
    lappend stack [$block findInst $name]
  }
  while {[llength $stack] > 0} {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || \
          [llength [$net getITerms]] > $::env(TOP_DMA_PLACE_FANOUT) + 1} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        set master [$source getMaster]
        if {![$driver isOutputSignal] || [$master isBlock] || [$master getType] ne "CORE" || \
            [$source findITerm CLK] ne "NULL" || [dict exists $cone [$source getName]] || \
            [dict exists $members [$source getName]]} {
          continue
        }
        dict set cone [$source getName] 1
        lappend stack $source
      }
    }
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach name [dict keys $cone] {
      set inside 1
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          set inside 0
        }
        foreach load [$net getITerms] {
          if {$load ne $iterm && ![dict exists $members [[$load getInst] getName]]} {
            set inside 0
          }
        }
      }
      if {$inside} {
        dict set members $name 1
        dict unset cone $name
        incr joined
        set changed 1
      }
    }
  }
  puts "keepouts: $joined cells of the read control's cones join the fence"

  # logic cells that read only from the fence and the DMA pins, and its ties
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    lappend logic $inst
  }
  for {set round 0} {$round < $::env(TOP_DMA_REGION_DEPTH)} {incr round} {
    set added 0
    foreach inst $logic {
      if {[dict exists $members [$inst getName]]} {
        continue
      }
      set inputs 0
      set inside 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
          continue
        }
        incr inputs
        set driven 0
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [dict exists $members [[$driver getInst] getName]]} {
            set driven 1
          }
        }
        foreach bterm [$net getBTerms] {
          if {[string match dma_* [$bterm getName]]} {
            set driven 1
          }
        }
        if {!$driven} {
          set inside 0
          break
        }
      }
      if {$inputs == 0} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
          }
          foreach load [$net getITerms] {
            if {$load ne $iterm && ![dict exists $members [[$load getInst] getName]]} {
              set inside 0
            }
          }
        }
      }
      if {$inside} {
        dict set members [$inst getName] 1
        incr added
      }
    }
    if {$added == 0} {
      break
    }
  }

  set area 0.0
  foreach name [dict keys $members] {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set halo [expr {round(10.0 * $dbu)}]
  set width [expr {$spine_right - $spine_left - 2 * $halo}]
  set row [[lindex [$block getRows] 0] getSite]
  set row_height [$row getHeight]
  set height [expr {$area / $::env(TOP_DMA_REGION_UTILIZATION) / $width}]
  set height [expr {int(ceil($height / $row_height)) * $row_height}]
  set fence [list [expr {$spine_left + $halo}] [$core yMin] \
    [expr {$spine_right - $halo}] [expr {[$core yMin] + $height}]]
  set region [odb::dbRegion_create $block dma_port]
  odb::dbBox_create $region {*}$fence
  foreach name [dict keys $members] {
    $region addInst [$block findInst $name]
  }

  # The global placer of this release reads a region's free area as negative when the
  # core holds blocks, so it sees the fence as a soft keep-out, and dma_place.tcl then
  # places the fence's cells.
  set blockage [odb::dbBlockage_create $block {*}$fence]
  $blockage setSoft
  set spine_bottom [expr {[$core yMin] + $height + $halo}]
  puts [format "keepouts: dma port fence %d cells (%d flops and gates), %.0f um2, %.1f x %.1f um" \
    [dict size $members] $seeds [expr {$area / $dbu / $dbu}] [expr {$width / $dbu}] \
    [expr {$height / $dbu}]]
}

set quarter [expr {($spine_right - $spine_left) / 4}]
set ::spine_strip [list [expr {$spine_left + $quarter}] $spine_bottom \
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
  set low [expr {max($spine_bottom, $band_bottom - $spine_soft)}]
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
