# clocks
create_clock -name clk -period 8.70 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test pins
# The flow exports FLOW_TEST_PINS_FREE and leaves both pins free, so that shift paths get hold repair.
if {![info exists ::env(FLOW_TEST_PINS_FREE)]} {
  # functional mode never shifts
  set_case_analysis 0 [get_ports scan_en]
  # functional mode takes resets from the synchronizers and gates clocks by enable
  set_case_analysis 0 [get_ports test_mode]
}

# port electricals
# Timing views for the top leave the driver out (FLOW_VIEWS), or it is counted into every arc.
if {![info exists ::env(FLOW_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
# Every output runs up the spine to the band before its first load in the top, up to
# 1.15 mm of Metal4 at 0.17 fF/um (Specification, Channel boundary).
set_load 0.200 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Requests and BIST inputs are registered on both sides of the boundary. The top's side
# holds its register's clock-to-output (0.5 ns at slow) and up to 400 um of buffered wire
# across the spine (about 1.5 ns), so it is given 60% of the period, 5.20 ns. That leaves
# 8.70 - 5.20 - 0.26 = 3.24 ns for the port buffer, the wire to the register at the east
# edge and its setup.
set inputs [get_ports {req_* bist_mode bist_men bist_wen bist_ren bist_bank bist_addr bist_din bist_bm}]

set_input_delay {*}$outside -max 5.20 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# Window words on rsp_ meet no top register beside the port. They run the spine to the
# band and up to 4.6 ns of logic into the merger's slot stores, so rsp_ gets 5.60 ns and
# the channel keeps 2.84 ns from its output register (Specification, Channel boundary).
set_output_delay {*}$outside -max 5.60 [get_ports rsp_*]
set_output_delay {*}$outside -min 0.0 [get_ports rsp_*]

# credit and bist outputs reach registers in the band and at the BIST port with little logic
set outputs [get_ports {crd_valid bist_dout bist_idle}]

set_output_delay {*}$outside -max 5.20 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# reset
# rst_n comes straight from the top's reset synchronizer and is timed for recovery and
# removal. Half the period goes to the top's tree to the four partitions.
set_input_delay {*}$outside -max 4.35 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan ports, timed in the flow only
set_input_delay {*}$outside -max 5.20 [get_ports {scan_in scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in scan_en test_mode}]
set_output_delay {*}$outside -max 5.20 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
if {[info exists ::env(FLOW_TEST_PINS_FREE)]} {
  # The enables settle while clocks stand and shift at 50 ns, so the flow gives them five
  # cycles instead of chasing them at 8.70 ns. Sign-off holds them by case analysis.
  set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
  # hold stays on the launching edge
  set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]
}
