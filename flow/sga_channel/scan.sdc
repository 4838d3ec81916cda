# clocks
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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
# the same spine wire as in the functional mode
set_load 0.200 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The tester's shift budget is 10 ns of the 50 ns shift period on every port, the
# functional ones included, which only hold their values while shifting.
set inputs [get_ports {rst_n req_* bist_mode bist_men bist_wen bist_ren bist_bank bist_addr bist_din bist_bm scan_in}]
set outputs [get_ports {crd_valid rsp_* bist_dout bist_idle scan_out}]

# inputs
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# outputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
