# Usage: sta -exit flat_timing.tcl, with FLAT_NETLISTS, FLAT_TOP, FLAT_LIBS, FLAT_SDC and
# FLAT_SPEF set; one mode and one corner a session.
proc fail {message} {
  puts "FLAT_RESULT FAIL $message"
  exit 1
}

foreach name {FLAT_NETLISTS FLAT_TOP FLAT_LIBS FLAT_SDC FLAT_SPEF} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(FLAT_NETLISTS) $::env(FLAT_LIBS) $::env(FLAT_SDC)] {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}
foreach spef $::env(FLAT_SPEF) {
  if {![file isfile [lindex $spef end]]} {
    fail "missing input [lindex $spef end]"
  }
}

# both levels as gates, linked through the block instances
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# the top's SPEF, then each block instance's as {-path INSTANCE FILE}, each read with
# its own divider
foreach spef $::env(FLAT_SPEF) {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} [lindex $spef end]] 1]
  sta::set_path_divider $divider
  read_spef {*}$spef
  sta::set_path_divider /
}
report_parasitic_annotation

# the built tree: propagated clocks and port budgets from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
# with no path at all the timer gives a slack of about 1e30
if {$setup eq "" || $hold eq "" || $setup > 1e6 || $hold > 1e6} {
  fail "no constrained path"
}
set verdict [expr {$setup < 0 || $hold < 0 ? "FAIL" : "PASS"}]
puts "FLAT_RESULT $verdict setup=[format %.3f $setup] hold=[format %.3f $hold]"
exit [expr {$verdict eq "FAIL"}]
