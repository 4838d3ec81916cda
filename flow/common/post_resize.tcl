# setup repair at the slow corner, with the fast corner loaded, ahead of detailed placement
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
