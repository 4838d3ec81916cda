# Usage: openroad -exit report_timing.tcl, with REPORT_ODB and FLOW_SDC set.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_checks -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 \
  -format end -slack_max 0.0
report_checks -path_delay max -corner slow -group_path_count 2 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
