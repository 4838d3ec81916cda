# Global route of the top as a stage of its own, run by 'make run RUN_SCRIPT=...' in the
# flow's environment. The flow's own stage routes with GLOBAL_ROUTE_ARGS, which may allow
# congestion, but then opens and closes an incremental route for power recovery without
# them, and that stops on any overflow left (GRT-0116). The top kept 11 overflowed edges
# after thirty extra passes, where the spine meets the band (runs/top-route-2), which the
# detailed router takes up; this stage does the flow's steps without the power recovery.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source_step_tcl PRE GLOBAL_ROUTE
if {[info exists ::env(BLOCK_DIODE_MASTERS)] && $::env(BLOCK_DIODE_MASTERS) ne ""} {
  source $::env(FLOW_ROOT)/flow/common/block_diodes.tcl
  block_diodes_add
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set legalize_args [expr {[info exists ::env(LEGALIZE_ARGS)] ? $::env(LEGALIZE_ARGS) : {}}]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Repair under the global route's parasitics, with the flow's margins, and the changed nets
# routed again. Once the spine's top was kept free of the placer's cells the route had no
# overflow and took two minutes, and the repair can run here, before detailed routing.
if {[env_var_equals GRT_REPAIR 1]} {
  repair_design_helper
  global_route -start_incremental
  detailed_placement {*}$legalize_args
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  # Setup is repaired as sign-off times the functional mode. With the test pins free, the
  # repair spent its passes on shift paths into the channels, which shift at 50 ns in the
  # scan mode. Hold is then repaired with the pins free again, shift paths included.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set scan_data_pins [get_pins -quiet -hierarchical */SCD]
  if {[llength $scan_data_pins]} {
    set_false_path -setup -to $scan_data_pins
  }
  repair_timing_helper -setup
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  if {[llength $scan_data_pins]} {
    unset_path_exceptions -setup -to $scan_data_pins
  }
  repair_timing_helper -hold
  global_route -start_incremental
  detailed_placement {*}$legalize_args
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

# Antennas are repaired here with diodes only, before detailed routing. Jumpers change
# the layers of a net and reroute it: at the top their first pass put in 1,348 jumpers
# beside 629 diodes and the reroute of 1,395 nets was still negotiating after 40 minutes
# (runs/top-route-2). Repair after detailed routing made the router route the whole top
# a second time (41,031 violations after its first pass, 686 after seven, runs/top-route-2).
# A diode needs only a stub at its sink, so the incremental route here stays small.
if {[info exists ::env(GRT_ANTENNA_DIODES)] && $::env(GRT_ANTENNA_DIODES)} {
  repair_antennas -diode_only -allow_congestion \
    -ratio_margin $::env(GRT_ANTENNA_MARGIN) -iterations 2
  # the repair legalizes its diodes; should one overlap, the placer settles it and the
  # detailed router absorbs the small moves
  if {[catch {check_placement -verbose}]} {
    detailed_placement {*}$legalize_args
    check_placement
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

# Before detailed routing: nets routed far round their pins, and timing under sign-off's
# functional case analysis (the flow leaves the test pins free, which puts shift paths into
# the report above). Both come after the SDC is written, which must not carry them.
source $::env(FLOW_ROOT)/flow/common/route_detours.tcl
route_detours $::env(REPORTS_DIR)/grt_detours.rpt
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data_pins]} {
  set_false_path -to $scan_data_pins
}
puts "global route, functional case analysis:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
