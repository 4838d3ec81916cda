# clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name dma_clk -period 50.0 [get_ports dma_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {clk dma_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk dma_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift
# the chains shift through the scan inputs of every flop
set_case_analysis 1 [get_ports scan_en]
# test muxes take resets from the pin and open every clock gate
set_case_analysis 1 [get_ports test_mode]

# port electricals
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set dma_outside [at_mean_arrival dma_clk]

# The tester's shift budget is 10 ns of the 50 ns shift period on every port, the
# functional ones included, which only hold their values while shifting.
set core_in [get_ports {cmd*_valid cmd*_op* cmd*_tag* cmd*_cell* cmd*_offset* cmd*_len* cmd*_link* pull_rsp_* bist_en bist_sel* bist_men bist_wen bist_ren bist_addr* bist_din* bist_bm* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {cmd*_ready push_* pull_req_* bist_ready bist_dout* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set dma_in [get_ports {dma_in_valid dma_in_write dma_in_cell* dma_in_tag* dma_in_data* dma_out_ready scan_in[7]}]
set dma_out [get_ports {dma_in_ready dma_out_valid dma_out_write dma_out_cell* dma_out_tag* dma_out_data* scan_out[7]}]

# core clock ports
set_input_delay {*}$outside -max 10.0 $core_in
set_input_delay {*}$outside -min 0.0 $core_in
set_output_delay {*}$outside -max 10.0 $core_out
set_output_delay {*}$outside -min 0.0 $core_out

# dma clock ports
set_input_delay {*}$dma_outside -max 10.0 $dma_in
set_input_delay {*}$dma_outside -min 0.0 $dma_in
set_output_delay {*}$dma_outside -max 10.0 $dma_out
set_output_delay {*}$dma_outside -min 0.0 $dma_out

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
