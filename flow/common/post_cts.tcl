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
# Where FLOW_SETUP_FUNCTIONAL asks, setup is repaired as sign-off times the functional mode,
# as at the global route: with the test pins free, the repair spent passes on shift paths
# into the channels, which shift at 50 ns in the scan mode. Hold is repaired with the pins
# free again.
set functional [expr {[info exists ::env(FLOW_SETUP_FUNCTIONAL)] && $::env(FLOW_SETUP_FUNCTIONAL)}]
if {$functional} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set scan_data_pins [get_pins -quiet -hierarchical */SCD]
  if {[llength $scan_data_pins]} {
    set_false_path -setup -to $scan_data_pins
  }
}
repair_timing_helper -setup {*}$cap
if {$functional} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  if {[llength $scan_data_pins]} {
    unset_path_exceptions -setup -to $scan_data_pins
  }
}

# hold at both corners, shift paths on branches of their own where the configuration asks
if {[info exists ::env(SCAN_HOLD_MARGIN)]} {
  source $::env(FLOW_ROOT)/flow/common/scan_hold.tcl
}
repair_timing_helper -hold
detailed_placement {*}$legalize_args
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
