# Functional ECO: a clock gate whose registers have an asynchronous reset is held open while
# the reset is asserted (Microarchitecture, Clock gates and reset). Sourced by eco_hold.tcl
# (ECO_NETLIST_TCL) once the incremental router watches the database, on a database routed
# from RTL that lacked that term.
#   ECO_RTL_GATES  the clock-gate cells (sg13g2_slgcp_1) whose GATE pin takes the term
#   ECO_RTL_RESET  the net at the root of the reset tree that the gates' registers read
# Each gate's enable en becomes en | ~rst_n through one sg13g2_nand2b_1 (Y = A_N | !B), placed
# at the gate; B takes the net of the reset tree, reached from the root through buffers, whose
# pin stands nearest the gate among those with fewer than eight loads, the kit's fanout limit.
# The round's own legalisation then places the new cell, and its nets are routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_rtl_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set root [$block findNet $::env(ECO_RTL_RESET)]
if {$root eq "NULL"} {
  error "eco_rtl: no reset net $::env(ECO_RTL_RESET)"
}
# the reset tree: the root and every net that a buffer on it drives, further down
set tree {}
set queue [list $root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend tree $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}
puts "eco_rtl: reset tree of $::env(ECO_RTL_RESET) has [llength $tree] nets"

set master [[ord::get_db] findMaster sg13g2_nand2b_1]
if {$master eq "NULL"} {
  error "eco_rtl: no sg13g2_nand2b_1 in the libraries"
}
set count 0
foreach name $::env(ECO_RTL_GATES) {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "eco_rtl: no clock gate $name"
  }
  set gate_pin [$gate findITerm GATE]
  set enable [$gate_pin getNet]
  if {$enable eq "NULL"} {
    error "eco_rtl: $name/GATE is not connected"
  }
  lassign [eco_rtl_centre $gate] gx gy
  # the nearest reset-tree net that can take one more load
  set best ""
  set best_distance 0
  foreach net $tree {
    set loads 0
    set nearest ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
      lassign [eco_rtl_centre [$iterm getInst]] x y
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$loads >= 8 || $nearest eq ""} {
      continue
    }
    if {$best eq "" || $nearest < $best_distance} {
      set best $net
      set best_distance $nearest
    }
  }
  if {$best eq ""} {
    error "eco_rtl: no net of the reset tree can take $name"
  }
  set cell_name eco_rtl_reset_open_$count
  set inst [odb::dbInst_create $block $master $cell_name]
  $inst setLocation [expr {$gx - [$master getWidth] / 2}] [lindex [[$gate getBBox] yMin] 0]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${cell_name}_y]
  $gate_pin disconnect
  [$inst findITerm A_N] connect $enable
  [$inst findITerm B] connect $best
  [$inst findITerm Y] connect $output
  $gate_pin connect $output
  puts [format "eco_rtl: %s/GATE = %s | ~%s through %s (reset net %.1f um away)" $name \
    [$enable getName] [$best getName] $cell_name [expr {$best_distance / double($dbu)}]]
  incr count
}
if {$count != [llength $::env(ECO_RTL_GATES)]} {
  error "eco_rtl: $count of [llength $::env(ECO_RTL_GATES)] gates changed"
}
