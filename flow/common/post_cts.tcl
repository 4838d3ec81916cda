# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set cap {}
if {[info exists ::env(FLOW_SETUP_ITERATIONS)]} {
  set cap [list -max_iterations $::env(FLOW_SETUP_ITERATIONS)]
}
repair_timing_helper -setup {*}$cap

# hold at both corners
repair_timing_helper -hold
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
