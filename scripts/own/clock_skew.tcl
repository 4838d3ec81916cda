# Usage: sta -exit clock_skew.tcl, with SKEW_NETLISTS, SKEW_TOP, SKEW_LIBS, SKEW_SDC, SKEW_SPEF
# and SKEW_LIMIT set; one corner a session.
proc fail {message} {
  puts "SKEW_RESULT FAIL $message"
  exit 1
}

foreach name {SKEW_NETLISTS SKEW_TOP SKEW_LIBS SKEW_SDC SKEW_SPEF SKEW_LIMIT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(SKEW_NETLISTS) $::env(SKEW_LIBS) $::env(SKEW_SDC)] {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}
if {![llength $::env(SKEW_SPEF)]} {
  fail "no parasitics given"
}
foreach spef $::env(SKEW_SPEF) {
  if {![file isfile [lindex $spef end]]} {
    fail "missing input [lindex $spef end]"
  }
}

# gates of every level, linked through the block instances
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(SKEW_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SKEW_TOP)

# each SPEF as {FILE} or {-path INSTANCE FILE}, read with its own divider
foreach spef $::env(SKEW_SPEF) {
  set file [lindex $spef end]
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$spef
  sta::set_path_divider /
}
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# The rising source edge reaches a pin as a rise, or as a fall behind an inverting branch,
# and the falling edge comes half a period later, so the earlier arrival is the insertion delay.
set limit $::env(SKEW_LIMIT)
set over 0
set measured 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set memories {}
  set missing 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [get_cells -of_objects $pin]
    set late {}
    foreach edge {rise fall} {
      set value [get_property $pin arrival_max_$edge]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        lappend late $value
      }
    }
    if {![llength $late]} {
      incr missing
      continue
    }
    set arrival [tcl::mathfunc::min {*}$late]
    if {![string match sg13g2_* [get_property $cell ref_name]]} {
      lappend memories [list $arrival [get_full_name $pin]]
    } else {
      lappend registers [list $arrival [get_full_name $pin]]
    }
  }
  if {$missing} {
    puts "error: $missing clock pins of $name registers have no arrival"
    incr over
  }
  if {![llength $registers]} {
    puts "error: $name clocks no register"
    incr over
    continue
  }
  incr measured
  set sorted [lsort -real -index 0 $registers]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set total 0.0
  foreach entry $registers {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set mean [expr {$total / [llength $registers]}]
  set skew [expr {$latest - $earliest}]
  puts [format "SKEW %s registers=%d min=%.3f max=%.3f mean=%.3f skew=%.3f limit=%.3f" \
    $name [llength $registers] $earliest $latest $mean $skew $limit]
  puts "  earliest $earliest_pin"
  puts "  latest $latest_pin"
  if {[llength $memories]} {
    set values [lmap entry $memories {lindex $entry 0}]
    puts [format "MACROS %s pins=%d min=%.3f max=%.3f" $name [llength $memories] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  if {$skew > $limit} {
    puts [format "error: %s registers spread over %.3f ns, above %.3f" $name $skew $limit]
    incr over
  }
}

# the timer's own figure, for comparison only
report_clock_skew -digits 3

if {$measured == 0} {
  fail "no clocked register found"
}
puts "SKEW_RESULT [expr {$over ? "FAIL" : "PASS"}] clocks=$measured errors=$over"
exit [expr {$over ? 1 : 0}]
