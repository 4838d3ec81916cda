create_clock -name clk -period 10.0 [get_ports clk]
set_max_transition 0.15 -clock_path [all_clocks]
