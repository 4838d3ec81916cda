# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid
# TopMetal2 straps are 4 um wide, below the 5 um at which TM2.bR asks 5 um between
# neighbours, and stand 30 um apart anyway. They are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 50.4 -offset 12.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 15.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# channels: their TopMetal1 pins meet the TopMetal2 straps that cross them
define_pdn_grid -name channel -macro -cells sga_channel -grid_over_pg_pins -voltage_domains CORE
add_pdn_connect -grid channel -layers {TopMetal1 TopMetal2}

# link macros: Metal5 straps cross their Metal4 supply pins
define_pdn_grid -name link -macro -cells RM_IHPSG13_1P_512x16_c2_bm_bist -grid_over_boundary \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid link -layer Metal5 -width 2.0 -spacing 2.2 -pitch 8.4 -offset 1.0
add_pdn_connect -grid link -layers {Metal4 Metal5}
add_pdn_connect -grid link -layers {Metal5 TopMetal1}
