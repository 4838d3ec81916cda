# Edits of the top's fifth repair round (eco5), sourced by eco_hold.tcl as its ECO_NETLIST_TCL:
# the steps of eco_close.tcl over a wider window, and one step more (runs/rebuild-2, eco4).
#
# 1. The window. eco4 took the weak drivers off the paths that were within the round's setup
#    margin of 0.15 ns, and sign-off then read -0.094 ns on other bits of the same assembly
#    multiplexer (g_asm[*].beat[124] and [125]): the same a221oi_1 and nand4_1 on 78 to 114 fF
#    at 1.4 to 2.1 ns of slew, on paths that the round had read with more than 0.15 ns to spare.
#    eco_close.tcl (with eco_drive.tcl) runs first as in eco4; then its first step, weak drivers
#    at over 0.5 ns of slew, runs again on every path within FINISH_WINDOW (ns). The delay-cell
#    trim of eco_drive.tcl keeps the round's margin: over the wider window it took 451 delay
#    cells on eco4, which the hold step below then lengthened again.
# 2. Delay cells on paths short of hold. On eco4, sign-off read the command input cmd1_offset[3]
#    at +0.032 ns of hold at fast into g_ingress[1].u_ingress.in_data[19], through the shortest
#    delay cell (sg13g2_dlygate4sd1_1) and with 1.18 ns of setup to spare at slow; the round's
#    hold repair had stopped on it within its margin (RSZ-0064), and flat timing reads such
#    inputs 0.052 ns worse. Here, under the lowered input delay of eco_close.tcl's step 4, each
#    sg13g2_dlygate4sd1_1 or sg13g2_dlygate4sd2_1 on a path with less than FINISH_HOLD_TARGET
#    (ns) of hold slack takes the next longer delay cell while the setup slack through it stays
#    at FINISH_SETUP_KEEP (ns) or above at every corner.
# 3. Channel inputs over the strict antenna deck's ratio. On eco3 the strict deck read a top
#    net at 454.2 against 200 (Ant.b, Metal3 up to TopMetal2) at the input buffer
#    (sg13g2_buf_1, gate area 0.1807 um2) behind u_channel3/req_be[4]. On eco2, whose net eco3
#    kept, it runs about 1.1 mm on Metal2 and Metal3 from its repeater (an sg13g2_buf_16) to the
#    pin, and the diode beside the pin (ANTENNA_BLOCK_1444) reaches it only through Metal4,
#    which the strict deck does not count at Metal3; the router's own check never reads that
#    gate, since the channel's abstract gives its pins no gate area. eco4 put a second diode
#    beside the pin, and the strict deck still read 18 items on 2 nets, as on eco3. Here each
#    pin in finish_antenna_pins takes an sg13g2_buf_8 just outside the channel, which drives
#    the pin and the diodes within finish_antenna_reach (um) of it over a few micrometres; the
#    long wire then ends at that buffer's input, whose gate area of 0.7254 um2 (4.0 times the
#    channel buffer's) the router's check reads, and over which the same wire would read about
#    113. On eco2 under the placement estimate, the path into the pin keeps 6.15 ns of setup.
set finish_window 0.5
set finish_hold_target 0.1
set finish_setup_keep 0.3
set finish_antenna_pins {u_channel3/req_be[4]}
set finish_antenna_cell sg13g2_buf_8
set finish_antenna_reach 30

source $::env(FLOW_ROOT)/flow/common/eco_close.tcl

# 1. weak drivers on paths within the window, under the functional case analysis, as in
# eco_close.tcl's first step
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
if {[llength $close_scd]} {
  set_false_path -setup -to $close_scd
}
set weak {}
set paths 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $finish_window] {
  incr paths
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [catch {sta::sta_to_db_inst $cell} inst] || $inst eq "NULL" || [[$inst getMaster] isBlock]} {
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
puts "eco_finish: $paths paths within [format %.2f $finish_window] ns of failing, [dict size $weak] outputs over $close_path_slew ns"
set sized 0
set buffered 0
dict for {name entry} $weak {
  lassign $entry pin slew
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set target [close_stronger $master]
  if {$target ne ""} {
    replace_cell $cell $target
    puts [format "eco_finish: %s %s -> %s (slew %.3f ns)" [get_full_name $cell] $master $target $slew]
    incr sized
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  # without -buffer_name, insert_buffer stops with a segmentation fault in this version
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_finish_$buffered
  puts [format "eco_finish: eco_finish_%d at %s (%s, slew %.3f ns)" $buffered $name $master $slew]
  incr buffered
}
puts "eco_finish: weak drivers within the window: $sized sized up, $buffered buffered"

# 2. delay cells on paths short of hold
set longer {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_cells {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $finish_hold_target] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [dict exists $longer [get_property $cell ref_name]]} {
      dict set hold_cells [get_full_name $cell] $cell
    }
  }
}
puts "eco_finish: [dict size $hold_cells] short delay cells on paths under [format %.2f $finish_hold_target] ns of hold"
set lengthened 0
dict for {name cell} $hold_cells {
  set out [get_pins -of_objects $cell -filter "direction==output"]
  set first [get_property $cell ref_name]
  set hold_before [eco_drive_pin_slack $out min]
  set setup_before [eco_drive_pin_slack $out max]
  set kept $first
  while {[dict exists $longer $kept] && [eco_drive_pin_slack $out min] < $finish_hold_target} {
    set candidate [dict get $longer $kept]
    replace_cell $cell $candidate
    if {[eco_drive_pin_slack $out max] < $finish_setup_keep} {
      replace_cell $cell $kept
      break
    }
    set kept $candidate
  }
  if {$kept eq $first} {
    puts [format "eco_finish: %s kept as %s (hold %.3f ns, setup %.3f ns)" $name $first $hold_before $setup_before]
    continue
  }
  puts [format "eco_finish: %s %s -> %s: hold %.3f -> %.3f ns, setup %.3f -> %.3f ns" $name $first $kept \
    $hold_before [eco_drive_pin_slack $out min] $setup_before [eco_drive_pin_slack $out max]]
  incr lengthened
}
puts "eco_finish: $lengthened delay cells lengthened"

# 3. buffers at channel inputs over the strict deck's ratio
set finish_antenna_buffers 0
foreach name $finish_antenna_pins {
  set sta_pin [sta::find_pin $name]
  if {$sta_pin eq "" || $sta_pin eq "NULL"} {
    error "eco_finish: no pin $name"
  }
  set slack_before [eco_drive_pin_slack $sta_pin max]
  set iterm [sta::sta_to_db_pin $sta_pin]
  set net [$iterm getNet]
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found px py
  set master [[ord::get_db] findMaster $finish_antenna_cell]
  set box [$macro getBBox]
  set edges [list [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}] \
    [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}]]
  set x [expr {$px - [$master getWidth] / 2}]
  set y [expr {$py - [$master getHeight] / 2}]
  switch [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]] {
    0 { set x [expr {[$box xMin] - [$master getWidth]}] }
    1 { set x [$box xMax] }
    2 { set y [expr {[$box yMin] - [$master getHeight]}] }
    3 { set y [$box yMax] }
  }
  set buffer_name [close_free_name $block eco_antenna_]
  set buffer [odb::dbInst_create $block $master $buffer_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set short [odb::dbNet_create $block ${buffer_name}_net]
  set moved {}
  foreach other [$net getITerms] {
    if {[[$other getInst] getName] eq [$macro getName]} {
      continue
    }
    if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    lassign [$other getAvgXY] found ox oy
    if {abs($ox - $px) + abs($oy - $py) <= $finish_antenna_reach * $dbu} {
      lappend moved $other
    }
  }
  foreach other [concat [list $iterm] $moved] {
    $other disconnect
    $other connect $short
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $short
  set diodes [lmap other $moved {[$other getInst] getName}]
  puts [format "eco_finish: %s (%s) at %s, with the diodes %s; setup there %.3f -> %.3f ns" \
    $buffer_name $finish_antenna_cell $name $diodes $slack_before [eco_drive_pin_slack $sta_pin max]]
  incr finish_antenna_buffers
}
global_connect
puts "eco_finish: $finish_antenna_buffers channel inputs buffered for the strict antenna deck"
