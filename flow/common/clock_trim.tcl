# Trim of the built tree, at the slow corner. The tree builder hangs each clock gate's
# subtree off the tree at its own depth, so flops behind one gate arrive up to 1 ns before
# those behind another (4.75 to 5.80 ns at the slow corner in runs/top-route-1, against
# 5.14 to 5.53 ns for the free flops), and hold repair then strings delay cells through
# logic that also carries setup paths. Each flop is traced back through the tree's buffers
# to its clock gate, or to its leaf net where no gate stands above it. A gate or a leaf
# whose latest flop is earlier than the clock's CLOCK_TRIM_PERCENTILE by more than
# CLOCK_TRIM_TOLERANCE gets one buffer a round before it: a gate on its clock input alone,
# a leaf between its driver and its flops. A leaf net that also feeds further tree buffers
# keeps them on the driver: a buffer before the whole net delayed their subtrees too, and
# the top's latest flops sat behind two trim buffers (runs/top-route-4, 0.55 ns past the
# median). A hard block counts with its clock pin's arrival plus the mean insertion delay
# of its registers (CLOCK_TRIM_BLOCK_INSERTION), since the tree builder balances it to its
# view's shortest and longest paths, and the lower channels' registers came 0.3 ns before
# the upper channels' and up to 0.6 ns before the top's median; it gets a buffer on its
# clock pin alone.
# Usage: source after the tree is built and the SDC is read, with CLOCK_TRIM_CLOCKS,
# CLOCK_TRIM_PERCENTILE, CLOCK_TRIM_TOLERANCE, CLOCK_TRIM_ROUNDS, CLOCK_TRIM_GATE_BUFFER
# and CLOCK_TRIM_LEAF_BUFFER set, and CLOCK_TRIM_BLOCKS (masters), CLOCK_TRIM_BLOCK_PIN and
# CLOCK_TRIM_BLOCK_INSERTION (ns) where hard blocks are trimmed.

proc clock_trim_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return $value
  }
  return {}
}

# the clock gate above a flop's clock net, or {} where only buffers stand above it
proc clock_trim_gate {net} {
  while {1} {
    set name [$net getName]
    if {[info exists ::clock_trim_gate_of($name)]} {
      return $::clock_trim_gate_of($name)
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      set ::clock_trim_gate_of($name) {}
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set ::clock_trim_gate_of($name) $inst
      return $inst
    }
    if {![string match sg13g2_buf_* $master]} {
      set ::clock_trim_gate_of($name) {}
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
}

# latest flop arrival of each trim point: {gate INST} or {leaf NET}
proc clock_trim_points {clock} {
  array unset ::clock_trim_gate_of
  set points {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock] -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [clock_trim_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set gate [clock_trim_gate $net]
    set key [expr {$gate eq "" ? [list leaf $net] : [list gate $gate]}]
    if {![dict exists $points $key] || [dict get $points $key] < $arrival} {
      dict set points $key $arrival
    }
    if {$gate eq ""} {
      dict lappend ::clock_trim_flops $net $pin
    }
  }
  return $points
}

# hard blocks on the clock, at their clock pin's arrival plus their own insertion delay
proc clock_trim_blocks {} {
  set points {}
  if {![info exists ::env(CLOCK_TRIM_BLOCKS)]} {
    return $points
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::env(CLOCK_TRIM_BLOCKS) [[$inst getMaster] getName]] < 0} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/$::env(CLOCK_TRIM_BLOCK_PIN)"]
    set arrival [clock_trim_arrival $pin]
    if {$arrival ne ""} {
      dict set points [list block $inst] [expr {$arrival + $::env(CLOCK_TRIM_BLOCK_INSERTION)}]
    }
  }
  return $points
}

proc clock_trim {clock percentile tolerance rounds gate_buffer leaf_buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set ::clock_trim_flops {}
    set points [clock_trim_points $clock]
    set all [lsort -real [dict values $points]]
    # the target is set once, so that trimmed points do not raise it
    if {$round == 1} {
      set target [lindex $all [expr {int($percentile / 100.0 * ([llength $all] - 1))}]]
    }
    set points [dict merge $points [clock_trim_blocks]]
    set early {}
    dict for {key arrival} $points {
      if {$arrival < $target - $tolerance} {
        lappend early $key
      }
    }
    puts [format "clock trim %s round %d: %d points, target %.3f ns, %d early, from %.3f to %.3f ns" \
      $clock $round [llength $all] $target [llength $early] [lindex $all 0] [lindex $all end]]
    if {![llength $early]} {
      break
    }
    foreach key $early {
      lassign $key kind object
      if {$kind eq "gate"} {
        lassign [$object getLocation] x y
        set pin [sta::find_pin "[$object getName]/CLK"]
        insert_buffer -buffer_cell $gate_buffer -load_pins $pin \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clktrim_${clock}_$count
      } elseif {$kind eq "block"} {
        lassign [[$object findITerm $::env(CLOCK_TRIM_BLOCK_PIN)] getAvgXY] found x y
        set pin [sta::find_pin "[$object getName]/$::env(CLOCK_TRIM_BLOCK_PIN)"]
        insert_buffer -buffer_cell $leaf_buffer -load_pins $pin \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clktrim_${clock}_$count
      } else {
        set pins [dict get $::clock_trim_flops $object]
        set xs {}
        set ys {}
        foreach pin $pins {
          lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
        set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) / double($dbu)}]
        set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / double($dbu)}]
        insert_buffer -buffer_cell $leaf_buffer -load_pins $pins \
          -location [list $x $y] -buffer_name clktrim_${clock}_$count
      }
      incr count
    }
  }
  puts "clock trim $clock: $count buffers"
}

foreach clock $::env(CLOCK_TRIM_CLOCKS) {
  clock_trim $clock $::env(CLOCK_TRIM_PERCENTILE) $::env(CLOCK_TRIM_TOLERANCE) \
    $::env(CLOCK_TRIM_ROUNDS) $::env(CLOCK_TRIM_GATE_BUFFER) $::env(CLOCK_TRIM_LEAF_BUFFER)
}
