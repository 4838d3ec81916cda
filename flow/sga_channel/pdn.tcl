# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid
# TopMetal1 straps are the block's supply pins, where the top's TopMetal2 straps land.
# Metal5 stays off the cell rows: a Metal5 strap over a rail blocks its via stack.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 50.4 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# bank grid
# The banks' supply pins run upright on Metal4, VDD! only within 38 um of the pin edge,
# so Metal5 straps 8.4 um apart cross every pin of each net several times.
define_pdn_grid -name bank -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -spacing 2.2 -pitch 8.4 -offset 1.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
