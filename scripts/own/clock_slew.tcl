# Usage: openroad -exit clock_slew.tcl, with SLEW_SDC, SLEW_LIBS, SLEW_SPEF and SLEW_ODB
# (or SLEW_LEFS, SLEW_NETLIST and SLEW_TOP) set; one mode and one corner a session.
proc fail {message} {
  puts "SLEW_RESULT FAIL $message"
  exit 1
}

foreach name {SLEW_SDC SLEW_LIBS SLEW_SPEF} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(SLEW_SDC) $::env(SLEW_LIBS) [lindex $::env(SLEW_SPEF) end]] {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}

# clock path limits of the mode, in its SDC and the files that it sources
proc sdc_lines {path} {
  set handle [open $path]
  set lines {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced] && [file isfile $sourced]} {
      lappend lines {*}[sdc_lines $sourced]
    } else {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}

set limit {}
foreach line [sdc_lines $::env(SLEW_SDC)] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
    if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
      fail "cannot read the limit in: $line"
    }
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
}
if {$limit eq ""} {
  puts "SLEW_RESULT NONE the SDC sets no clock path slew limit"
  exit 0
}

# design, views and parasitics
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(SLEW_ODB)]} {
  if {![file isfile $::env(SLEW_ODB)]} {
    fail "missing input $::env(SLEW_ODB)"
  }
  read_db $::env(SLEW_ODB)
} else {
  foreach lef $::env(SLEW_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(SLEW_NETLIST)
  link_design $::env(SLEW_TOP)
}
# a block's SPEF comes as {-path INSTANCE FILE}, each read with its own divider
foreach spef $::env(SLEW_SPEF) {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} [lindex $spef end]] 1]
  sta::set_path_divider $divider
  read_spef {*}$spef
  sta::set_path_divider /
}
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# every pin that a clock reaches: tree buffers, gates, muxes and clock pins
set pins 0
set over 0
set worst 0.0
foreach cell [get_cells -hierarchical *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
    if {$slew > $limit} {
      incr over
      if {$over <= 20} {
        puts "over: [get_full_name $pin] ([get_property $cell ref_name]) [format %.4f $slew] > $limit"
      }
    }
  }
}
if {$pins == 0} {
  fail "no clock tree pin found"
}
puts "SLEW_RESULT [expr {$over ? "FAIL" : "PASS"}] pins=$pins over=$over worst=[format %.4f $worst] limit=$limit"
exit [expr {$over ? 1 : 0}]
