# Trim of the built tree, at the slow corner. The tree builder hangs each clock gate's
# subtree off the tree at its own depth, so flops behind one gate arrive up to 1 ns before
# those behind another (runs/top-route-1), and hold repair then strings delay cells through
# logic that also carries setup paths. The top's free register tree reached the DMA fence at
# the spine's south end through 1,900 um of wire below its last branch, and those registers
# came 0.61 ns after the 75th percentile, where adding delay to the early points alone left
# them (runs/top-route-7). Each round now takes both sides: early clock gates, leaf nets and
# hard blocks get a buffer, and a late subtree gets its clock from an earlier net.
# Usage: source after the tree is built and the SDC is read, with CLOCK_TRIM_CLOCKS,
# CLOCK_TRIM_PERCENTILE, CLOCK_TRIM_TOLERANCE, CLOCK_TRIM_ROUNDS, CLOCK_TRIM_GATE_BUFFER,
# CLOCK_TRIM_LEAF_BUFFER, CLOCK_TRIM_WIRE_BUFFER, CLOCK_TRIM_WIRE_SPACING (um) and
# CLOCK_TRIM_WIRE_DELAY (ns a repeater) set, and CLOCK_TRIM_BLOCKS (masters),
# CLOCK_TRIM_BLOCK_PIN and CLOCK_TRIM_BLOCK_INSERTION (ns) where hard blocks are trimmed.

proc clock_trim_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return $value
  }
  return {}
}

proc clock_trim_is_gate {inst} {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

proc clock_trim_input {inst} {
  return [$inst findITerm [expr {[clock_trim_is_gate $inst] ? "CLK" : "A"}]]
}

proc clock_trim_output_pin {inst} {
  return [sta::find_pin "[$inst getName]/[expr {[clock_trim_is_gate $inst] ? "GCLK" : "X"}]"]
}

proc clock_trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# buffers and clock gates from a net's driver up to the root, nearest first
proc clock_trim_chain {net} {
  set name [$net getName]
  if {[info exists ::clock_trim_chain_of($name)]} {
    return $::clock_trim_chain_of($name)
  }
  set ::clock_trim_net($name) $net
  set chain {}
  set inst [clock_trim_driver $net]
  if {$inst ne "" && ([clock_trim_is_gate $inst] \
      || [string match sg13g2_buf_* [[$inst getMaster] getName]])} {
    set input [[clock_trim_input $inst] getNet]
    set chain [list $inst]
    if {$input ne "NULL"} {
      set chain [concat $chain [clock_trim_chain $input]]
    }
  }
  set ::clock_trim_chain_of($name) $chain
  return $chain
}

proc clock_trim_gate {chain} {
  foreach inst $chain {
    if {[clock_trim_is_gate $inst]} {
      return $inst
    }
  }
  return {}
}

# earliest and latest register below each tree element
proc clock_trim_span {chain arrival} {
  foreach inst $chain {
    set name [$inst getName]
    if {![info exists ::clock_trim_low($name)]} {
      set ::clock_trim_low($name) $arrival
      set ::clock_trim_high($name) $arrival
      set ::clock_trim_inst($name) $inst
    } elseif {$arrival < $::clock_trim_low($name)} {
      set ::clock_trim_low($name) $arrival
    } elseif {$arrival > $::clock_trim_high($name)} {
      set ::clock_trim_high($name) $arrival
    }
  }
}

# flops by clock net, and hard blocks at their clock pin's arrival plus their own insertion delay
proc clock_trim_trace {clock} {
  array unset ::clock_trim_chain_of
  array unset ::clock_trim_net
  array unset ::clock_trim_low
  array unset ::clock_trim_high
  array unset ::clock_trim_inst
  set ::clock_trim_flops {}
  set ::clock_trim_latest {}
  set ::clock_trim_blocks {}
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock] -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [clock_trim_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    lappend arrivals $arrival
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend ::clock_trim_flops $net $pin
    if {![dict exists $::clock_trim_latest $net] || [dict get $::clock_trim_latest $net] < $arrival} {
      dict set ::clock_trim_latest $net $arrival
    }
    clock_trim_span [clock_trim_chain $net] $arrival
  }
  if {[info exists ::env(CLOCK_TRIM_BLOCKS)]} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[lsearch -exact $::env(CLOCK_TRIM_BLOCKS) [[$inst getMaster] getName]] < 0} {
        continue
      }
      set iterm [$inst findITerm $::env(CLOCK_TRIM_BLOCK_PIN)]
      set arrival [clock_trim_arrival [sta::find_pin "[$inst getName]/$::env(CLOCK_TRIM_BLOCK_PIN)"]]
      if {$arrival eq "" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set arrival [expr {$arrival + $::env(CLOCK_TRIM_BLOCK_INSERTION)}]
      dict set ::clock_trim_blocks $inst $arrival
      clock_trim_span [clock_trim_chain [$iterm getNet]] $arrival
    }
  }
  return [lsort -real $arrivals]
}

proc clock_trim_location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc clock_trim_centroid {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [clock_trim_location [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc clock_trim_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A late subtree is taken up to the highest tree element whose registers all lie within the
# tolerance of each other, so that speeding it by its lateness makes none of them early.
proc clock_trim_late_root {start chain tolerance} {
  set root $start
  foreach inst $chain {
    set name [$inst getName]
    if {$::clock_trim_high($name) - $::clock_trim_low($name) > $tolerance} {
      break
    }
    set root $inst
  }
  return $root
}

# A late subtree gets its clock from an earlier net of its own gating domain, through a
# repeater every CLOCK_TRIM_WIRE_SPACING um, on the net whose estimated arrival comes nearest
# to the one wanted without passing it. A buffer far from its loads is first moved to them,
# so that the next round measures the subtree without the long wire below it. Repeaters
# stand beside the subtree until the end of the round, when they are moved along the path and
# the first is connected to the tap, since insert_buffer stops on parasitics that a direct
# edit has left stale (EST-0104).
proc clock_trim_rehang {clock root iterm gain count} {
  set spacing $::env(CLOCK_TRIM_WIRE_SPACING)
  set delay $::env(CLOCK_TRIM_WIRE_DELAY)
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set root_name [[$iterm getInst] getName]

  if {$root ne "" && ![clock_trim_is_gate $root]} {
    set loads [clock_trim_loads [[$root findITerm X] getNet]]
    lassign [clock_trim_location $root] x y
    lassign [clock_trim_centroid $loads] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$distance > $spacing} {
      lappend ::clock_trim_moves [list $root [expr {round($load_x * $dbu)}] [expr {round($load_y * $dbu)}]]
      puts [format "clock trim %s: %s moved %.0f um to its loads" $clock $root_name $distance]
      return 0
    }
  }

  set input [$iterm getNet]
  set wanted [expr {[clock_trim_arrival $pin] - $gain}]
  if {$root ne ""} {
    lassign [clock_trim_location $root] x y
  } else {
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
  }
  set domain [clock_trim_gate [clock_trim_chain $input]]
  set best {}
  foreach name [array names ::clock_trim_net] {
    set net $::clock_trim_net($name)
    set chain $::clock_trim_chain_of($name)
    if {![llength $chain] || $net eq $input} {
      continue
    }
    if {$root ne "" && [lsearch -exact $chain $root] >= 0} {
      continue
    }
    set driver [lindex $chain 0]
    if {[clock_trim_is_gate $driver] || [clock_trim_gate $chain] ne $domain \
        || [llength [clock_trim_loads $net]] >= 8} {
      continue
    }
    set arrival [clock_trim_arrival [clock_trim_output_pin $driver]]
    if {$arrival eq ""} {
      continue
    }
    lassign [clock_trim_location $driver] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set repeaters [expr {$distance < $spacing / 4.0 ? 0 : int(ceil($distance / $spacing))}]
    set estimate [expr {$arrival + $repeaters * $delay}]
    if {$estimate > $wanted} {
      continue
    }
    if {$best eq "" || $estimate > [lindex $best 0] + 0.01 \
        || ($estimate > [lindex $best 0] - 0.01 && $repeaters < [lindex $best 1])} {
      set best [list $estimate $repeaters $net $tap_x $tap_y]
    }
  }
  if {$best eq ""} {
    return -1
  }
  lassign $best estimate repeaters net tap_x tap_y
  puts [format "clock trim %s: %s from %s to %s with %d repeaters, %.3f ns wanted, %.3f estimated" \
    $clock $root_name [$input getName] [$net getName] $repeaters $wanted $estimate]

  # repeaters along the tap's row, then along the subtree's column, the last one beside the tap
  set head $iterm
  for {set index [expr {$repeaters - 1}]} {$index >= 0} {incr index -1} {
    set along [expr {$index * $spacing}]
    set leg [expr {abs($x - $tap_x)}]
    if {$along <= $leg} {
      set point_x [expr {$tap_x + ($x > $tap_x ? $along : -$along)}]
      set point_y $tap_y
    } else {
      set point_x $x
      set point_y [expr {$tap_y + ($y > $tap_y ? 1 : -1) * ($along - $leg)}]
    }
    set load [sta::find_pin "[[$head getInst] getName]/[[$head getMTerm] getName]"]
    set buffer clktrim_${clock}_[expr {$count + $repeaters - 1 - $index}]
    insert_buffer -buffer_cell $::env(CLOCK_TRIM_WIRE_BUFFER) -load_pins $load \
      -location [list $x $y] -buffer_name $buffer
    set repeater [clock_trim_driver [$head getNet]]
    lappend ::clock_trim_moves [list $repeater [expr {round($point_x * $dbu)}] [expr {round($point_y * $dbu)}]]
    set head [$repeater findITerm A]
  }
  lappend ::clock_trim_reconnects [list $head $net]
  lappend ::clock_trim_estimates [list $pin $estimate]
  return $repeaters
}

# whether a subtree, given by its input pin, lies above or below one already moved this round
proc clock_trim_overlaps {iterm handled} {
  set chain [clock_trim_chain [$iterm getNet]]
  foreach other $handled {
    if {$other eq $iterm || [lsearch -exact $chain [$other getInst]] >= 0 \
        || [lsearch -exact [clock_trim_chain [$other getNet]] [$iterm getInst]] >= 0} {
      return 1
    }
  }
  return 0
}

# Each round times every flop of the clock at the slow corner against a target taken once,
# in the first round. A clock gate whose flops are all early gets a buffer on its clock input,
# and a leaf net whose flops are early, gated or not, one between its driver and those flops.
# A hard block counts at its clock pin's arrival plus the mean insertion delay of its
# registers, since the tree builder balances it to its view's shortest and longest paths.
proc clock_trim {clock percentile tolerance rounds gate_buffer leaf_buffer} {
  set ::clock_trim_estimates {}
  set count 0
  set moved 0
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    estimate_parasitics -placement
    set ::clock_trim_moves {}
    set ::clock_trim_reconnects {}
    set all [clock_trim_trace $clock]
    foreach estimate $::clock_trim_estimates {
      lassign $estimate pin value
      puts [format "clock trim %s: %s at %.3f ns, %.3f estimated" $clock [get_full_name $pin] \
        [clock_trim_arrival $pin] $value]
    }
    set ::clock_trim_estimates {}
    # the target is set once, so that trimmed points do not raise it
    if {$round == 1} {
      set target [lindex $all [expr {int($percentile / 100.0 * ([llength $all] - 1))}]]
    }
    set early_limit [expr {$target - $tolerance}]
    set late_limit [expr {$target + $tolerance}]

    # early: clock gates first, then leaf nets and hard blocks
    set gates {}
    foreach name [array names ::clock_trim_inst] {
      set inst $::clock_trim_inst($name)
      if {[clock_trim_is_gate $inst] && $::clock_trim_high($name) < $early_limit} {
        lappend gates $inst
      }
    }
    set leaves {}
    set late {}
    dict for {net latest} $::clock_trim_latest {
      set chain [clock_trim_chain $net]
      if {$latest < $early_limit && [lsearch -exact $gates [clock_trim_gate $chain]] < 0} {
        lappend leaves $net
      } elseif {$latest > $late_limit && [llength $chain]} {
        set root [clock_trim_late_root [lindex $chain 0] [lrange $chain 1 end] $tolerance]
        dict set late [$root getName] $root
      }
    }
    set blocks {}
    dict for {inst arrival} $::clock_trim_blocks {
      set chain [clock_trim_chain [[$inst findITerm $::env(CLOCK_TRIM_BLOCK_PIN)] getNet]]
      if {$arrival < $early_limit} {
        lappend blocks $inst
      } elseif {$arrival > $late_limit} {
        set root [clock_trim_late_root {} $chain $tolerance]
        dict set late [expr {$root eq "" ? [$inst getName] : [$root getName]}] \
          [expr {$root eq "" ? [list block $inst] : $root}]
      }
    }

    puts [format "clock trim %s round %d: %d flops, target %.3f ns, %d early, %d late, from %.3f to %.3f ns" \
      $clock $round [llength $all] $target [expr {[llength $gates] + [llength $leaves] + [llength $blocks]}] \
      [dict size $late] [lindex $all 0] [lindex $all end]]
    if {$round > $rounds || [llength $gates] + [llength $leaves] + [llength $blocks] + [dict size $late] == 0} {
      break
    }

    set handled {}
    dict for {name root} $late {
      if {[lindex $root 0] eq "block"} {
        set inst [lindex $root 1]
        set iterm [$inst findITerm $::env(CLOCK_TRIM_BLOCK_PIN)]
        set gain [expr {[dict get $::clock_trim_blocks $inst] - $target}]
        set root {}
      } else {
        set iterm [clock_trim_input $root]
        set gain [expr {$::clock_trim_high($name) - $target}]
      }
      # with no earlier net in reach, the subtree above is taken instead
      set added -1
      while {![clock_trim_overlaps $iterm $handled]} {
        set added [clock_trim_rehang $clock $root $iterm $gain $count]
        if {$added >= 0} {
          lappend handled $iterm
          incr count $added
          incr moved
          break
        }
        set root [clock_trim_driver [$iterm getNet]]
        if {$root eq "" || [lsearch -exact [clock_trim_chain [$iterm getNet]] $root] < 0} {
          puts "clock trim $clock: no earlier net for $name"
          break
        }
        set iterm [clock_trim_input $root]
        set gain [expr {$::clock_trim_high([$root getName]) - $target}]
      }
    }
    foreach gate $gates {
      lassign [clock_trim_location $gate] x y
      insert_buffer -buffer_cell $gate_buffer -load_pins [sta::find_pin "[$gate getName]/CLK"] \
        -location [list $x $y] -buffer_name clktrim_${clock}_$count
      incr count
    }
    foreach inst $blocks {
      set pin $::env(CLOCK_TRIM_BLOCK_PIN)
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      lassign [[$inst findITerm $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $leaf_buffer -load_pins [sta::find_pin "[$inst getName]/$pin"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clktrim_${clock}_$count
      incr count
    }
    # a leaf net that also feeds further tree buffers keeps them on its driver
    foreach net $leaves {
      set pins [dict get $::clock_trim_flops $net]
      set iterms {}
      foreach pin $pins {
        lappend iterms [sta::sta_to_db_pin $pin]
      }
      insert_buffer -buffer_cell $leaf_buffer -load_pins $pins \
        -location [clock_trim_centroid $iterms] -buffer_name clktrim_${clock}_$count
      incr count
    }

    foreach move $::clock_trim_moves {
      lassign $move inst x y
      $inst setLocation $x $y
    }
    foreach reconnect $::clock_trim_reconnects {
      lassign $reconnect iterm net
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "clock trim $clock: $count buffers, $moved late subtrees moved"
}

foreach clock $::env(CLOCK_TRIM_CLOCKS) {
  clock_trim $clock $::env(CLOCK_TRIM_PERCENTILE) $::env(CLOCK_TRIM_TOLERANCE) \
    $::env(CLOCK_TRIM_ROUNDS) $::env(CLOCK_TRIM_GATE_BUFFER) $::env(CLOCK_TRIM_LEAF_BUFFER)
}
