# Closing edits of the top's fourth repair round (eco4), sourced by eco_hold.tcl as its
# ECO_NETLIST_TCL once the incremental router watches the database and before the round's own
# repairs, while sign-off's extraction still stands for every net. It runs the drive and
# delay-cell step of eco_drive.tcl first, then the four steps below, each aimed at a miss that
# sign-off or the own checks read on eco3 and that the earlier rounds could not mend
# (runs/rebuild-2).
#
# 1. Weak drivers on paths that miss setup. On eco3 the worst paths ran through an o21ai_1, an
#    a221oi_1 and a nand4_1, each driving 50 to 80 fF of wire at 0.8 to 1.6 ns of slew (about
#    1 ns a stage), cells that the kit has in no stronger size. The round's setup repair read
#    those nets through its placement estimate once it had touched them, and ended at
#    +0.085 ns where sign-off read -0.211 ns. Here, under the extraction and sign-off's
#    functional case analysis, each cell output on a path within ECO_SETUP_MARGIN of failing
#    whose slew at the slow corner exceeds CLOSE_PATH_SLEW takes a stronger size where the
#    kit has one, and otherwise an sg13g2_buf_4 at its pin, which takes the net over and
#    leaves the gate a few femtofarads to drive.
# 2. Slow buffers anywhere. A reset buffer (sg13g2_buf_1 at 287 fF and 1.81 ns of slew) sat on
#    the path that flat timing reads at -0.15 ns into u_channel0's BIST output clock gate, a
#    path that ends inside the channel and that the channel's timing view does not show to the
#    round. Every sg13g2_buf_1 or sg13g2_buf_2 whose output slew at the slow corner exceeds
#    CLOSE_BUFFER_SLEW takes sg13g2_buf_4 (33 buffers on eco3; a bound of 1.0 ns would take 394,
#    each a legalisation and a reroute more).
# 3. Clock roots over the fan-out limit. The flow's tree gave the BIST port's gated output
#    clock a root buffer that drives 16 buffers of the next level, against the kit's fan-out
#    limit of 8, and no round repairs a clock net. Each clock net whose driver drives more
#    than CLOSE_CLOCK_FANOUT pins is split by location into groups of at most that many, each
#    behind a buffer of the driver's own cell at the group's centre, so that every sink gets
#    the same one stage of delay more.
# 4. Hold on the core-clock input ports. Sign-off times the top with the channels' views, and
#    the port budgets follow the mean clock arrival of the registers that it sees; flat timing
#    counts the channels' registers in that mean too, and read the command and pull-response
#    inputs 0.052 ns worse for hold (-0.025 ns against sign-off's +0.027 ns). The hold repair
#    of this round therefore times those inputs with their minimum input delay lowered by
#    CLOSE_PORT_HOLD (ns), on top of the round's own hold margin. Setup is not touched.
# 5. The estimate of rerouted nets. Over a sample of every tenth signal net of eco3 (7,212 nets),
#    sign-off's extraction read 1.24 times the wire capacitance of the placement estimate that
#    the round gives the nets it changes (median 1.2, tenth worst 1.4 to 1.6, alike from 5 fF
#    to over 60 fF), which is how a repair that read +0.085 ns came to -0.211 ns. The estimate's
#    signal wire resistance and capacitance are scaled by CLOSE_ESTIMATE_SCALE before the round
#    estimates those nets.
set close_path_slew 0.5
set close_buffer_slew 1.5
set close_clock_fanout 8
set close_port_hold 0.04
set close_estimate_scale 1.24

source $::env(FLOW_ROOT)/flow/common/eco_drive.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a stronger size of the same function, where the kit has one
proc close_stronger {master} {
  set sizes {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
    sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4
    sg13g2_inv_4 sg13g2_inv_8}
  if {[dict exists $sizes $master]} {
    return [dict get $sizes $master]
  }
  if {[regexp {dlygate} $master]} {
    return ""
  }
  if {[regexp {^(sg13g2_.*)_1$} $master -> stem] && [[ord::get_db] findMaster ${stem}_2] ne "NULL"} {
    return ${stem}_2
  }
  return ""
}

proc close_free_name {block prefix} {
  set number 0
  while {[$block findInst $prefix$number] ne "NULL" || [$block findNet $prefix${number}_net] ne "NULL"} {
    incr number
  }
  return $prefix$number
}

# 1. weak drivers on paths that miss setup, under the functional case analysis
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set close_scd [get_pins -quiet -hierarchical */SCD]
if {[llength $close_scd]} {
  set_false_path -setup -to $close_scd
}
set weak {}
set paths 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN)] {
  incr paths
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [catch {sta::sta_to_db_inst $cell} inst] || $inst eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $close_path_slew} {
      continue
    }
    dict set weak [get_full_name $pin] [list $pin $slew]
  }
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
if {[llength $close_scd]} {
  unset_path_exceptions -setup -to $close_scd
}
puts "eco_close: $paths paths within [format %.2f $::env(ECO_SETUP_MARGIN)] ns of failing, [dict size $weak] outputs over $close_path_slew ns"
set sized 0
set buffered 0
dict for {name entry} $weak {
  lassign $entry pin slew
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set target [close_stronger $master]
  if {$target ne ""} {
    replace_cell $cell $target
    puts [format "eco_close: %s %s -> %s (slew %.3f ns)" [get_full_name $cell] $master $target $slew]
    incr sized
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set buffer_name eco_close_$buffered
  # without -buffer_name, insert_buffer stops with a segmentation fault in this version
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $buffer_name
  puts [format "eco_close: %s at %s (%s, slew %.3f ns)" $buffer_name $name $master $slew]
  incr buffered
}
puts "eco_close: weak drivers on failing paths: $sized sized up, $buffered buffered"

# 2. slow buffers anywhere
set slow_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "sg13g2_buf_1" && $master ne "sg13g2_buf_2"} {
    continue
  }
  set out [get_pins -quiet [$inst getName]/X]
  if {$out eq ""} {
    continue
  }
  set net [$inst findITerm X]
  if {[$net getNet] eq "NULL" || [[$net getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  set slew [get_property $out slew_max]
  if {![string is double -strict $slew] || $slew <= $close_buffer_slew} {
    continue
  }
  replace_cell [get_cells [$inst getName]] sg13g2_buf_4
  puts [format "eco_close: %s %s -> sg13g2_buf_4 (slew %.3f ns)" [$inst getName] $master $slew]
  incr slow_buffers
}
puts "eco_close: $slow_buffers buffers over $close_buffer_slew ns sized up"

# 3. clock roots over the fan-out limit
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= $close_clock_fanout} {
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  if {![string match sg13g2_buf_* [$driver_master getName]]} {
    puts "eco_close: clock net [$net getName] has [llength $loads] loads on [$driver_master getName], not split"
    continue
  }
  # loads in order along the net's wider side, cut into equal groups
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach iterm $loads x $xs y $ys {
    lappend keyed [list [expr {$spread_x >= $spread_y ? $x : $y}] $iterm $x $y]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set groups [expr {([llength $loads] + $close_clock_fanout - 1) / $close_clock_fanout}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set g 0} {$g < $groups} {incr g} {
    set members [lrange $keyed [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    set sx 0.0
    set sy 0.0
    foreach member $members {
      set sx [expr {$sx + [lindex $member 2]}]
      set sy [expr {$sy + [lindex $member 3]}]
    }
    set cx [expr {int($sx / [llength $members])}]
    set cy [expr {int($sy / [llength $members])}]
    set name [close_free_name $block eco_clock_fanout_]
    set buffer [odb::dbInst_create $block $driver_master $name]
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    foreach member $members {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    puts [format "eco_close: %s takes %d of the %d loads of clock net %s" $name [llength $members] \
      [llength $loads] [$net getName]]
    incr splits
  }
}
global_connect
puts "eco_close: $splits clock buffers put under roots over fan-out $close_clock_fanout"

# 4. hold margin on the core-clock input ports, for the round's hold repair, against the
# register that the SDC chose as the mean arrival: OpenSTA may crash once an input delay with
# another reference pin has been replaced (the signoff SDC helper's note)
set close_chosen [array names ::clock_arrival::chosen clk,*]
if {[llength $close_chosen] != 1} {
  error "eco_close: the SDC chose [llength $close_chosen] reference registers for clk, not one"
}
set close_outside [list -clock clk -reference_pin $::clock_arrival::chosen([lindex $close_chosen 0])]
set close_ports [get_ports {cmd*_valid cmd*_op* cmd*_tag* cmd*_cell* cmd*_offset* cmd*_len* cmd*_link* pull_rsp_*
  bist_en bist_sel* bist_men bist_wen bist_ren bist_addr* bist_din* bist_bm*}]
set_input_delay {*}$close_outside -min [expr {-$close_port_hold}] $close_ports
puts "eco_close: [llength $close_ports] input ports timed for hold with [format %.2f $close_port_hold] ns less input delay"

# 5. the placement estimate of the nets that the round changes, scaled to the extraction
set close_wire_r [expr {2.07259e-03 * $close_estimate_scale}]
set close_wire_c [expr {1.73072e-04 * $close_estimate_scale}]
set_wire_rc -signal -resistance $close_wire_r -capacitance $close_wire_c
puts [format "eco_close: signal wire estimate %.4g ohm/um and %.4g pF/um (%.2f times the platform's)" \
  [expr {$close_wire_r * 1000}] $close_wire_c $close_estimate_scale]
