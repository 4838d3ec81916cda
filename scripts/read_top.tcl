# Reads the routed top at one corner with sign-off's extraction and prints what the run
# records quote: worst setup and hold with their ten worst endpoints, the worst path of each
# with slews, loads and fan-outs, and the pins over a capacitance, fan-out or slew limit.
# It judges nothing; sign-off's slack and electrical groups do.
# Usage, from the checkout, one corner a session:
#   READ_CORNER=slow_1p08V_125C READ_ODB=build/sga_top/final.odb \
#   READ_SPEF_DIR=build/signoff/sga_top/parasitics openroad -exit scripts/read_top.tcl
set corner $::env(READ_CORNER)
set memory [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
set lib build/kit/ihp-sg13g2/lib
read_liberty $lib/sg13g2_stdcell_$corner.lib
read_liberty $lib/RM_IHPSG13_1P_512x16_c2_bm_bist_$memory.lib
read_liberty build/sga_channel/views/sga_channel_$corner.lib
read_db $::env(READ_ODB)
read_sdc flow/sga_top/func.sdc
read_spef $::env(READ_SPEF_DIR)/$corner.spef
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 4
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 4
report_checks -path_delay max -fields {slew cap fanout input_pins} -digits 3
report_checks -path_delay min -fields {slew cap fanout input_pins} -digits 3
report_check_types -max_capacitance -max_fanout -max_slew -violators -digits 4
