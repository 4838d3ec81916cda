# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set legalize_args [expr {[info exists ::env(LEGALIZE_ARGS)] ? $::env(LEGALIZE_ARGS) : {}}]

# gated and free subtrees brought level where the configuration asks for it
if {[info exists ::env(CLOCK_TRIM_CLOCKS)]} {
  source $::env(FLOW_ROOT)/flow/common/clock_trim.tcl
  detailed_placement {*}$legalize_args
  estimate_parasitics -placement
}

set cap {}
if {[info exists ::env(FLOW_SETUP_ITERATIONS)]} {
  set cap [list -max_iterations $::env(FLOW_SETUP_ITERATIONS)]
}
repair_timing_helper -setup {*}$cap

# hold at both corners, shift paths on branches of their own where the configuration asks
if {[info exists ::env(SCAN_HOLD_MARGIN)]} {
  source $::env(FLOW_ROOT)/flow/common/scan_hold.tcl
}
repair_timing_helper -hold
detailed_placement {*}$legalize_args
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
