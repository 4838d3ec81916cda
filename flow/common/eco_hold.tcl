# Setup and hold repair on the routed database against sign-off's own parasitics, at the
# slow and the fast corner, with the test pins free so that capture and shift are both covered.
# Usage: openroad -exit eco_hold.tcl, with ECO_IN, ECO_OUT, ECO_SPEF_DIR, FLOW_SDC,
# SLOW_LIB_FILES, FAST_LIB_FILES, PLATFORM_DIR, FILL_CELLS, MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER, ECO_PORT_BUFFERS (port name patterns), ECO_SETUP_MARGIN and ECO_HOLD_MARGIN set, and
# ECO_CAP_MARGIN and ECO_SLEW_MARGIN (percent, 0 when unset), ECO_LIST_CAP_LIMIT, ECO_SIZE_CELLS, ECO_RESIZE and
# ECO_DIODE_PINS, ECO_CLOCK_SLEW, ECO_CLOCK_SPLIT, ECO_BYPASS, ECO_DONT_USE, ECO_HOLD_USE and
# ECO_NETLIST_TCL and ECO_PLACEMENT_ESTIMATE (optional), and ECO_REPAIR (0 sizes only the listed cells and repairs
# nothing else; 1 when unset).
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
set ::env(FLOW_TEST_PINS_FREE) 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# pins of every signal net, to find the nets that the repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set before [net_pins]
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Drivers over their capacitance or slew limit under sign-off's parasitics. The repair
# below sees changed nets with no wire (or a placement estimate), which read the
# long-wire buffers of an earlier round (sg13g2_buf_1 driving 305 to 330 fF) under the
# 300 fF limit, so these are listed here, while the extracted view stands.
# ECO_LIST_CAP_LIMIT (pF), where set, lists every driver above it too: a long-wire
# buffer that sign-off read at 300.9 fF read 300 fF here.
if {[info exists ::env(ECO_LIST_CAP_LIMIT)]} {
  set_max_capacitance $::env(ECO_LIST_CAP_LIMIT) [current_design]
}
# The timer's list of violators leaves out a pin a fraction of a femtofarad over its limit
# (a memory output at 64.96 fF against 64 fF, a delay cell at 300.5 fF against 300 fF, in the
# channel's rounds of runs/rebuild-1), which its report of the worst pin of each check shows,
# so the worst pins are added.
sta::redirect_string_begin
report_check_types -max_capacitance -max_slew -violators -digits 5
set violations [sta::redirect_string_end]
set over_names {}
foreach line [split $violations "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    lappend over_names $name
  }
}
sta::redirect_string_begin
report_check_types -max_capacitance -max_slew -digits 5 -verbose
set worst [sta::redirect_string_end]
foreach line [split $worst "\n"] {
  regexp {^Pin (\S+) } $line -> worst_pin
  if {[string match *VIOLATED* $line] && [lsearch -exact $over_names $worst_pin] < 0} {
    lappend over_names $worst_pin
  }
}
set oversized {}
set macro_pins {}
foreach name $over_names {
  # names as the timer prints them; the database escapes brackets in its own
  set sta_pin [sta::find_pin $name]
  if {$sta_pin eq "" || $sta_pin eq "NULL"} {
    error "eco: no pin $name"
  }
  set iterm [sta::sta_to_db_pin $sta_pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    # a port: its driver's own line lists that
    puts "eco: $name is a port, not listed"
    continue
  }
  set inst [$iterm getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    dict set oversized [$inst getName] [get_cells -of_objects $sta_pin]
  } elseif {[[$inst getMaster] isBlock]} {
    # a memory output drives its net's wire alone: a buffer at the pin takes the wire over
    dict set macro_pins $iterm $name
  } elseif {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && [$iterm isOutputSignal]} {
    # a delay cell has no stronger size, so a buffer at its output takes the net over
    dict set macro_pins $iterm $name
  }
}
# Weak buffers on the paths that miss setup under the extracted view, for the same reason:
# the repair below read a memory read path at +0.11 ns that sign-off read at -0.09 ns,
# with an sg13g2_buf_1 of its own making on it.
set failing_ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN)] {
  set end_pin [get_property [lindex [get_property $path_end points] end] pin]
  if {[string first / [get_full_name $end_pin]] >= 0} {
    set end_iterm [sta::sta_to_db_pin $end_pin]
    if {$end_iterm ne "" && $end_iterm ne "NULL"} {
      dict set failing_ends $end_iterm [get_property $path_end slack]
    }
  }
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    # a path's ports have no cell of their own: the timer gives an output port that ends a
    # path the top's cell, whose database object has no master
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [catch {sta::sta_to_db_inst $cell} inst] || $inst eq "NULL"} {
      continue
    }
    if {[lsearch -exact {sg13g2_buf_1 sg13g2_buf_2} [[$inst getMaster] getName]] >= 0} {
      dict set oversized [$inst getName] $cell
    }
  }
}
# ECO_SIZE_CELLS names buffers to size up besides, where the limit above would list
# stronger buffers that stand within their own limits. A rebuild from the RTL names its
# buffers afresh, and make signoff's replay of the rounds met the channel's timing before
# the round that names one (eco8 of a rebuild: setup +0.13 ns, hold +0.08 ns), so a name
# that this database lacks is reported and passed over.
if {[info exists ::env(ECO_SIZE_CELLS)]} {
  foreach name $::env(ECO_SIZE_CELLS) {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      puts "eco: no cell $name in this database, not sized"
      continue
    }
    dict set oversized $name $cell
  }
}
# ECO_CLOCK_SLEW (ns, at the slow corner) lists the clock-tree buffers whose flops' clock
# pins it reads above that slew: sign-off holds clock pins to 150 ps at typical, and the
# tree's trim buffers (sg13g2_buf_4 on leaves of six or seven flops) reached 205 ps there
# after routing (runs/top-route-4, r4c)
if {[info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) ne ""} {
  set clock_drivers 0
  set clock_over {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $::env(ECO_CLOCK_SLEW)} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      dict set clock_over [[sta::sta_to_db_pin $pin] getNet] [sta::sta_to_db_pin $pin] 1
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![dict exists $oversized [$inst getName]]} {
        dict set oversized [$inst getName] $cell
        puts "eco: clock buffer [$inst getName] drives [get_full_name $pin] at $slew ns"
        incr clock_drivers
      }
    }
  }
  puts "eco: $clock_drivers clock buffers over the clock slew"
}
puts "eco: [dict size $oversized] buffers to size up, [dict size $macro_pins] memory and delay cell pins to buffer"

remove_fillers
source $::env(FLOW_ROOT)/flow/common/routing_layers.tcl
if {[info exists ::env(ECO_ROUTE_ADJUST)]} {
  source $::env(ECO_ROUTE_ADJUST)
} else {
  source $::env(FLOW_ROOT)/flow/common/route_adjust.tcl
}
global_route -start_incremental

# new nets get a route only once the incremental router watches the database
source $::env(FLOW_ROOT)/flow/common/port_buffer.tcl
# ECO_PORT_BUFFERS holds name patterns; a port that already meets a buffer is left alone
buffer_ports [split $::env(ECO_PORT_BUFFERS)] sg13g2_buf_2
# ECO_NETLIST_TCL, where set, makes a functional change to the netlist here, before the
# repairs, so that they time it and its nets are routed with theirs (flow/common/eco_rtl.tcl)
if {[info exists ::env(ECO_NETLIST_TCL)] && $::env(ECO_NETLIST_TCL) ne ""} {
  source $::env(ECO_NETLIST_TCL)
}
# The incremental router's estimate of a net reads below sign-off's extraction (a long-wire
# buffer's 334 fF and the memories' A_DOUT at 75 fF read under their limits here), so the
# capacitance limits are held with a margin.
set cap_margin 0
if {[info exists ::env(ECO_CAP_MARGIN)]} {
  set cap_margin $::env(ECO_CAP_MARGIN)
}
# each listed buffer takes the next drive strength up
set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
dict for {name cell} $oversized {
  set master [[[$block findInst $name] getMaster] getName]
  if {[dict exists $stronger $master]} {
    replace_cell $cell [dict get $stronger $master]
    puts "eco: $name $master -> [dict get $stronger $master]"
  }
}
# ECO_RESIZE holds pairs of an instance and the master it takes, for gates that no repair
# of the round times: the scan-mode reset path from dma_rst_n ran through an sg13g2_nand2_1
# and an sg13g2_inv_2 at 1.2 to 1.4 ns slew and missed recovery by 0.088 ns (runs/top-route-10,
# eco8), a mode whose setup the round does not repair
if {[info exists ::env(ECO_RESIZE)]} {
  foreach {name master} $::env(ECO_RESIZE) {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      puts "eco: no cell $name in this database, not resized"
      continue
    }
    puts "eco: $name [[[$block findInst $name] getMaster] getName] -> $master"
    replace_cell $cell $master
  }
}
# ECO_BYPASS (um): a data or clock-gate enable pin that ends a path missing setup under the
# extracted view, and whose net comes through a chain of buffers, is joined to the net
# of the chain's driver nearest to it, where that driver stands this much nearer than its
# own. The net that a chain of buffers lays out can send the branch to one pin back the
# way it came: the egress output registers' clock-gate enable ran from its driver in the
# band 760 um down the spine to a buffer and 760 um back (runs/top-route-9).
set bypasses 0
if {[info exists ::env(ECO_BYPASS)] && $::env(ECO_BYPASS) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  proc net_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }
  proc pin_distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
  }
  dict for {iterm slack} $failing_ends {
    if {[lsearch -exact {D GATE} [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set own [pin_distance $iterm $driver]
    set best $own
    set best_net ""
    set best_driver ""
    set hops 0
    while {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] && $hops < 8} {
      set upstream [[[$driver getInst] findITerm A] getNet]
      set driver [net_driver $upstream]
      if {$driver eq ""} {
        break
      }
      set distance [pin_distance $iterm $driver]
      if {$distance < $best} {
        set best $distance
        set best_net $upstream
        set best_driver $driver
      }
      incr hops
    }
    if {$best_net eq "" || $own - $best < $::env(ECO_BYPASS) * $dbu} {
      continue
    }
    $iterm disconnect
    $iterm connect $best_net
    puts [format "eco: %s/%s (slack %.3f) joined to %s from %s: driver %.0f um away, not %.0f um" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slack [$best_net getName] \
      [[$best_driver getInst] getName] [expr {$best / double($dbu)}] [expr {$own / double($dbu)}]]
    incr bypasses
  }
  puts "eco: $bypasses pins joined to a nearer driver"
}

# ECO_CLOCK_SPLIT (um): where a group of the clock pins that ECO_CLOCK_SLEW lists stands farther
# than this from its net's driver, its own sg13g2_buf_8 is put among them and takes them, with
# the net's other pins and diodes near them. A stronger driver does not help there: the egress
# output registers' clock ran 1.2 mm from an sg13g2_buf_16 and read 245.9 ps at typical
# (runs/top-route-8, eco).
# a later round runs on an earlier one's database, whose cells already hold the first numbers
proc free_name {block prefix} {
  set number 0
  while {[$block findInst $prefix$number] ne "NULL" || [$block findNet $prefix${number}_net] ne "NULL"} {
    incr number
  }
  return $prefix$number
}

set clock_splits 0
if {[info exists ::env(ECO_CLOCK_SPLIT)] && $::env(ECO_CLOCK_SPLIT) ne "" && [info exists clock_over]} {
  set dbu [$block getDbUnitsPerMicron]
  set split_master [[ord::get_db] findMaster sg13g2_buf_8]
  dict for {net over} $clock_over {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      puts "eco: clock net [$net getName] has no cell driver, not split"
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    # the listed pins in groups, each within 300 um of its first pin: a net can run both ways
    # from its driver (the egress output registers' net runs 1.2 mm north and 0.6 mm south)
    set groups {}
    foreach iterm [dict keys $over] {
      lassign [$iterm getAvgXY] found x y
      set placed 0
      foreach seed [dict keys $groups] {
        lassign $seed sx sy
        if {abs($x - $sx) + abs($y - $sy) <= 300 * $dbu} {
          dict lappend groups $seed $iterm
          set placed 1
          break
        }
      }
      if {!$placed} {
        dict set groups [list $x $y] [list $iterm]
      }
    }
    dict for {seed group} $groups {
      set sx 0.0
      set sy 0.0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]
      if {$distance <= $::env(ECO_CLOCK_SPLIT)} {
        continue
      }
      # the group's reach, and 50 um beyond it
      set reach 0.0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        set reach [expr {max($reach, abs($x - $cx) + abs($y - $cy))}]
      }
      set reach [expr {$reach + 50 * $dbu}]
      # pins that an earlier group's buffer took are served already
      set left 0
      foreach iterm $group {
        if {[$iterm getNet] eq $net} {
          incr left
        }
      }
      if {$left == 0} {
        continue
      }
      set taken {}
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $cx) + abs($y - $cy) <= $reach} {
          lappend taken $iterm
        }
      }
      set name [free_name $block eco_clock_split_]
      set buffer [odb::dbInst_create $block $split_master $name]
      $buffer setLocation [expr {int($cx)}] [expr {int($cy)}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType [$net getSigType]
      foreach iterm $taken {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      puts [format "eco: %s takes %d of the %d pins of clock net %s, %.0f um from its driver" \
        $name [llength $taken] [expr {[llength [$net getITerms]] + [llength $taken] - 1}] [$net getName] $distance]
      incr clock_splits
    }
  }
  global_connect
  puts "eco: $clock_splits clock branches split off"
}

# ECO_DIODE_PINS names gate pins that the kit's deck, made strict about diodes that only a
# higher metal joins, reads over the antenna ratio while the router's check passes them
# (scripts/own/antenna_strict.py). Each gets a diode just outside its macro, on the pin's side.
set diodes 0
if {[info exists ::env(ECO_DIODE_PINS)]} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  foreach name $::env(ECO_DIODE_PINS) {
    set sta_pin [sta::find_pin $name]
    if {$sta_pin eq "" || $sta_pin eq "NULL"} {
      error "eco: no pin $name"
    }
    set iterm [sta::sta_to_db_pin $sta_pin]
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set edges [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
      [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]] {
      0 { set x [expr {[$box xMin] - [$diode getWidth]}] }
      1 { set x [$box xMax] }
      2 { set y [expr {[$box yMin] - [$diode getHeight]}] }
      3 { set y [$box yMax] }
    }
    set inst [odb::dbInst_create $block $diode [free_name $block eco_diode_]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$iterm getNet]
    global_connect
    puts "eco: diode at $name"
    incr diodes
  }
}

# ECO_PLACEMENT_ESTIMATE gives the nets that the repairs below make or change a placement
# estimate, and the extraction read again over it stands for every other net. Without it
# they are timed with no wire at all: a buffer put on an extracted net of 40 fF left that
# wire on its output at 0 fF, and the top's rounds read up to 0.34 ns better than sign-off.
# It comes after the edits above, since the estimator refuses to go on from edits made
# outside its watch (EST-0104).
if {[info exists ::env(ECO_PLACEMENT_ESTIMATE)] && $::env(ECO_PLACEMENT_ESTIMATE)} {
  estimate_parasitics -placement
  read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
}

# without -buffer_name, insert_buffer stops with a segmentation fault in this version
set count 0
dict for {iterm name} $macro_pins {
  lassign [$iterm getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [sta::find_pin $name]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_memory_out_$count
  puts "eco: buffer at $name"
  incr count
}
# a round that only sizes what it listed leaves the rest of a closed database as it is
if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)} {
  # ECO_DONT_USE keeps cells out of the round's own repairs. The incremental router's
  # estimate reads a new net short, and on the routed top repair_design's sg13g2_buf_1
  # fanout buffers then drove 378 to 423 fF with 2.4 to 2.7 ns slews under sign-off's
  # extraction, the worst setup paths of two rounds (runs/top-route-8). With the two
  # smallest buffers kept out, it took sg13g2_dlygate4sd3_1 for 92 of them instead
  # (runs/top-route-9), so delay cells are kept out too, and ECO_HOLD_USE gives them back
  # to the hold repair.
  if {[info exists ::env(ECO_DONT_USE)] && $::env(ECO_DONT_USE) ne ""} {
    set_dont_use $::env(ECO_DONT_USE)
    puts "eco: kept out of the repairs: $::env(ECO_DONT_USE)"
  }
  # ECO_SLEW_MARGIN (percent) does for slew what the capacitance margin does for loads: a
  # buffer that the round sized up read 2.5 to 3.2 ns at its input under sign-off's extraction
  # against a limit of 2.507 ns, on nets that the round's estimate held within it (eco8)
  set slew_margin 0
  if {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne ""} {
    set slew_margin $::env(ECO_SLEW_MARGIN)
  }
  repair_design -cap_margin $cap_margin -slew_margin $slew_margin -verbose
  # ECO_SETUP_FUNCTIONAL repairs setup under sign-off's functional case analysis, so that
  # the passes go to functional paths and not to shift paths, which shift at 50 ns
  set functional [expr {[info exists ::env(ECO_SETUP_FUNCTIONAL)] && $::env(ECO_SETUP_FUNCTIONAL)}]
  set scan_data_pins [get_pins -quiet -hierarchical */SCD]
  if {$functional} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    if {[llength $scan_data_pins]} {
      set_false_path -setup -to $scan_data_pins
    }
  }
  # With the placement estimate, the incremental router stopped on a net that a setup move
  # had merged (GRT-0703, the second eco9 attempt), so buffers are not taken out there
  set setup_options {}
  if {[info exists ::env(ECO_PLACEMENT_ESTIMATE)] && $::env(ECO_PLACEMENT_ESTIMATE)} {
    set setup_options -skip_buffer_removal
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$setup_options -verbose
  if {$functional} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    if {[llength $scan_data_pins]} {
      unset_path_exceptions -setup -to $scan_data_pins
    }
  }
  if {[info exists ::env(ECO_HOLD_USE)] && $::env(ECO_HOLD_USE) ne ""} {
    unset_dont_use $::env(ECO_HOLD_USE)
    puts "eco: given back to the hold repair: $::env(ECO_HOLD_USE)"
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
# the top's repair buffers that land over a channel must leave by up to 1 mm (LEGALIZE_ARGS)
detailed_placement {*}[expr {[info exists ::env(LEGALIZE_ARGS)] ? $::env(LEGALIZE_ARGS) : {}}]
check_placement

# wires of changed or moved nets are taken out, and the router lays them again
set after [net_pins]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $locations $name] ||
      [dict get $locations $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    dict set moved $name 1
  }
}
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: [dict size $moved] cells moved or added, $rewired nets to route again"

global_route -end_incremental
detailed_route -verbose 1

# ECO_ANTENNA_ROUNDS repairs antennas on the routed result too, which saves the top a
# second incremental route of its own
set rounds 0
if {[info exists ::env(ECO_ANTENNA_ROUNDS)]} {
  while {$rounds < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas]} {
    repair_antennas
    detailed_route -verbose 1
    incr rounds
  }
  puts "eco: [check_antennas] antenna nets left after $rounds rounds"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set unrouted {}
foreach net [$block getNets] {
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getSigType] eq "SIGNAL" && $terminals > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco: [llength $unrouted] nets have no wire: [lrange $unrouted 0 9]"
}

puts "eco: [rename_port_named_nets] nets renamed"

puts "eco: after, with the parasitics of the routing before the repair"
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_OUT)
