# Drive and delay-cell edits of a repair round, sourced by eco_hold.tcl (ECO_NETLIST_TCL) once
# the incremental router watches the database and before the round's own repairs, while
# sign-off's extraction still stands for every net it has not changed.
#
# 1. Delay cells on paths that miss setup by the round's margin (ECO_SETUP_MARGIN). On the routed top, 41 of the 57 endpoints that
#    missed setup at the slow corner were registers of an input port whose path ran through
#    two sg13g2_dlygate4sd3_1 of earlier hold repairs, and every one of them held 0.29 to
#    0.49 ns of hold slack at the fast corner (runs/top-route-12, eco10). The round's own setup
#    repair neither sizes delay cells (ECO_DONT_USE) nor takes buffers out (with the placement
#    estimate). Here each sg13g2_dlygate4sd3_1 or sg13g2_dlygate4sd2_1 on such a path takes the
#    shortest delay cell after which the worst hold slack through it stays at ECO_TRIM_HOLD (ns)
#    or above at every corner, and it keeps its own cell when none does. A cell swap keeps
#    every net, so the extraction times the result as it stands.
# 2. Drivers over their limits. A pin over its slew limit is a load; the round's own list
#    sizes up that pin's buffer, which leaves the driver as it was (the 26 pins over the slew
#    limit on eco10 were loads of partition outputs and of sg13g2_buf_4 across 0.9 to 2.4 mm,
#    and the loads that eco10 sized up read the same slews again). Here each net with a pin
#    over its slew or capacitance limit at the slow corner gets a stronger driver: a buffer
#    takes the next size up, to sg13g2_buf_16; a cell whose name ends in _1 takes its _2
#    variant where the kit has one (a register's sg13g2_sdfrbpq_2 may drive 600 fF, against
#    300 fF); and any other driver, a partition's or a memory's output or a delay cell among
#    them, gets an sg13g2_buf_8 at its pin, which takes the net over.
#   ECO_TRIM_HOLD  hold slack (ns) that a shortened delay cell must leave; 0.1 when unset
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trim_hold 0.1
if {[info exists ::env(ECO_TRIM_HOLD)] && $::env(ECO_TRIM_HOLD) ne ""} {
  set trim_hold $::env(ECO_TRIM_HOLD)
}

proc eco_drive_pin_slack {pin which} {
  set slack [get_property $pin slack_$which]
  if {![string is double -strict $slack]} {
    error "eco_drive: no $which slack at [get_full_name $pin]: $slack"
  }
  return $slack
}

# 1. delay cells on paths that miss setup
set shorter {sg13g2_dlygate4sd3_1 {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
  sg13g2_dlygate4sd2_1 {sg13g2_dlygate4sd1_1}}
set delay_cells {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN)] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[dict exists $shorter $master]} {
      dict set delay_cells [get_full_name $cell] $cell
    }
  }
}
puts "eco_drive: [dict size $delay_cells] delay cells on paths that miss setup"
set trimmed 0
dict for {name cell} $delay_cells {
  set master [get_property $cell ref_name]
  set out [get_pins -of_objects $cell -filter "direction==output"]
  set setup_before [eco_drive_pin_slack $out max]
  set hold_before [eco_drive_pin_slack $out min]
  set kept $master
  foreach candidate [dict get $shorter $master] {
    replace_cell $cell $candidate
    set hold [eco_drive_pin_slack $out min]
    if {$hold >= $trim_hold} {
      set kept $candidate
      break
    }
  }
  if {$kept eq $master} {
    replace_cell $cell $master
    puts [format "eco_drive: %s kept as %s (hold %.3f ns)" $name $master $hold_before]
    continue
  }
  puts [format "eco_drive: %s %s -> %s: setup %.3f -> %.3f ns, hold %.3f -> %.3f ns" $name $master \
    $kept $setup_before [eco_drive_pin_slack $out max] $hold_before [eco_drive_pin_slack $out min]]
  incr trimmed
}
puts "eco_drive: $trimmed delay cells shortened"

# 2. drivers over their limits
# five digits: the default leaves out violations under 5 fF (eco_hold.tcl)
sta::redirect_string_begin
report_check_types -max_capacitance -max_slew -violators -digits 5
set violations [sta::redirect_string_end]
set nets {}
foreach line [split $violations "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    # a port over its limit is its driver's or its load's, which the repair sees
    puts "eco_drive: $name is a port, passed over"
    continue
  }
  set net [get_nets -of_objects $pin]
  dict set nets [get_full_name $net] $net
}
set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set buffered 0
set sized 0
dict for {net_name net} $nets {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "eco_drive: net $net_name has [llength $driver] drivers, passed over"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set target ""
  if {[dict exists $stronger $master]} {
    set target [dict get $stronger $master]
  } elseif {[regexp {^(sg13g2_.*)_1$} $master -> stem] && [regexp {dlygate} $master] == 0
            && [[ord::get_db] findMaster ${stem}_2] ne "NULL"} {
    set target ${stem}_2
  }
  if {$target ne ""} {
    replace_cell $cell $target
    puts "eco_drive: [get_full_name $cell] $master -> $target, driving $net_name"
    incr sized
    continue
  }
  if {$master eq "sg13g2_buf_16"} {
    puts "eco_drive: $net_name has an sg13g2_buf_16 driver already, passed over"
    continue
  }
  set iterm [sta::sta_to_db_pin $driver]
  lassign [$iterm getAvgXY] found x y
  # without -buffer_name, insert_buffer stops with a segmentation fault in this version
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_drive_$buffered
  puts "eco_drive: eco_drive_$buffered at [get_full_name $driver] ($master), driving $net_name"
  incr buffered
}
puts "eco_drive: [dict size $nets] nets over a limit: $sized drivers sized up, $buffered buffered"
