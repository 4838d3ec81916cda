# a flat 0.3 while placing; the router's own per-layer values come before global routing
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3

# setup repair at the slow corner, with the fast corner loaded, ahead of detailed placement
# FLOW_SETUP_ITERATIONS caps a repair that would run for hours on a path it cannot mend
estimate_parasitics -placement
set cap {}
if {[info exists ::env(FLOW_SETUP_ITERATIONS)]} {
  set cap [list -max_iterations $::env(FLOW_SETUP_ITERATIONS)]
}
repair_timing_helper -setup {*}$cap
report_worst_slack -max
report_tns
