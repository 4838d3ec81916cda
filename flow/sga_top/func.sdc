# clocks
create_clock -name clk -period 8.70 [get_ports clk]
create_clock -name dma_clk -period 8.00 [get_ports dma_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {clk dma_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk dma_clk}]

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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set dma_outside [at_mean_arrival dma_clk]

# command, push and pull buses
set cluster_in [get_ports {cmd*_valid cmd*_op* cmd*_tag* cmd*_cell* cmd*_offset* cmd*_len* cmd*_link* pull_rsp_*}]
set cluster_out [get_ports {cmd*_ready push_* pull_req_*}]
set_input_delay {*}$outside -max 5.65 $cluster_in
set_input_delay {*}$outside -min 0.0 $cluster_in
set_output_delay {*}$outside -max 5.65 $cluster_out
set_output_delay {*}$outside -min 0.0 $cluster_out

# bist port
set bist_in [get_ports {bist_en bist_sel* bist_men bist_wen bist_ren bist_addr* bist_din* bist_bm*}]
set bist_out [get_ports {bist_ready bist_dout*}]
set_input_delay {*}$outside -max 3.5 $bist_in
set_input_delay {*}$outside -min 0.0 $bist_in
set_output_delay {*}$outside -max 3.5 $bist_out
set_output_delay {*}$outside -min 0.0 $bist_out

# dma port
set dma_in [get_ports {dma_in_valid dma_in_write dma_in_cell* dma_in_tag* dma_in_data* dma_out_ready}]
set dma_out [get_ports {dma_in_ready dma_out_valid dma_out_write dma_out_cell* dma_out_tag* dma_out_data*}]
set_input_delay {*}$dma_outside -max 3.7 $dma_in
set_input_delay {*}$dma_outside -min 0.0 $dma_in
set_output_delay {*}$dma_outside -max 3.7 $dma_out
set_output_delay {*}$dma_outside -min 0.0 $dma_out

# scan ports, timed in the flow only
# Chains 0 to 6 shift on clk and chain 7 on dma_clk, with the cluster buses' budget.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_enables [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 5.65 $scan_core_in
set_input_delay {*}$outside -min 0.0 $scan_core_in
set_output_delay {*}$outside -max 5.65 $scan_core_out
set_output_delay {*}$outside -min 0.0 $scan_core_out
set_input_delay {*}$dma_outside -max 5.65 [get_ports {scan_in[7]}]
set_input_delay {*}$dma_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$dma_outside -max 5.65 [get_ports {scan_out[7]}]
set_output_delay {*}$dma_outside -min 0.0 [get_ports {scan_out[7]}]
set_input_delay {*}$outside -max 5.65 $scan_enables
set_input_delay {*}$outside -min 0.0 $scan_enables
if {[info exists ::env(FLOW_TEST_PINS_FREE)]} {
  # The enables settle while clocks stand and shift at 50 ns, so the flow gives them five
  # core cycles instead of chasing them at 8.70 ns. Sign-off holds them by case analysis.
  set_multicycle_path -setup 5 -from $scan_enables -to [get_clocks clk]
  # hold stays on the launching edge
  set_multicycle_path -hold 4 -from $scan_enables -to [get_clocks clk]
  # into the dma domain they keep only a bound of five dma cycles
  set_max_delay 40.0 -ignore_clock_latency -from $scan_enables -to [get_clocks dma_clk]
  # hold toward the dma domain is left to the shift paths themselves
  set_false_path -hold -from $scan_enables -to [get_clocks dma_clk]
}

# asynchronous resets
set resets [get_ports {rst_n dma_rst_n}]
set_input_delay 0.0 -clock clk $resets
# Both resets assert asynchronously into the synchronizers of either domain; a bound
# keeps their wires short, and release is timed after the synchronizers.
set_max_delay 8.0 -ignore_clock_latency -from $resets
# hold does not apply to an asynchronous assertion
set_false_path -hold -from $resets

# dma and core crossings
# Gray pointers and the handshakes into the first synchronizer stages, and the FIFO
# words that the pointers guard, are bounded to one core period less the margin.
set core_sync [get_cells {u_dma_port.u_pointer_core_sync.stage* u_dma_port.u_quiet_sync.stage* u_dma_port.u_down_sync.stage*}]
set dma_sync [get_cells {u_dma_port.u_pointer_dma_sync.stage* u_dma_port.u_open_sync.stage* u_dma_port.u_close_sync.stage*}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks dma_clk] -to $core_sync
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to $dma_sync
# a synchronizer's first stage has no hold relation to the other clock
set_false_path -hold -from [get_clocks dma_clk] -to $core_sync
# likewise toward the dma domain
set_false_path -hold -from [get_clocks clk] -to $dma_sync

# FIFO words are read across the crossing without a synchronizer; the Gray pointers
# release an entry only after it has settled, so a bound of one period covers them.
set ingress_words [get_cells {u_dma_port.g_in_entry*}]
set egress_words [get_cells {u_dma_port.g_out_entry*}]
set_max_delay 8.0 -ignore_clock_latency -from $ingress_words -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from $egress_words -to [get_clocks dma_clk]
# the read side samples an entry only once its pointer has crossed
set_false_path -hold -from $ingress_words -to [get_clocks clk]
# likewise toward the dma domain
set_false_path -hold -from $egress_words -to [get_clocks dma_clk]

# shift paths in the functional mode
# With scan_en held at 0 every scan flop takes D, so nothing reaches a flop through its scan
# input; the timer keeps the checks on SCD under the case analysis all the same, and timed
# the dma chain's first link from scan_in[7] at -1.44 ns after the tree (runs/top-route-2).
# Sign-off's equivalence check, run with scan_en and test_mode at 0, proves the netlist equal
# to the RTL, which has no scan inputs; shift is timed in the scan mode. The flow leaves the
# test pins free and keeps these paths for hold repair.
# A netlist before scan replacement has no scan inputs, and gets no exception.
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if {![info exists ::env(FLOW_TEST_PINS_FREE)] && [llength $scan_data_pins]} {
  set_false_path -to $scan_data_pins
}
