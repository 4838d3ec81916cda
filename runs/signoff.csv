name,figure,value
sga_channel,bench_bank_stream_longest_cycles,65
sga_channel,bench_bank_stream_words_in_flight,31
sga_channel,bench_dma_read_cell_ns,84.72
sga_channel,bench_dma_write_cell_ns,60.92
sga_channel,bench_read_latency_cycles,11
sga_channel,bench_read_window_cycles,1.248
sga_channel,bench_read_window_random_cycles,1.239
sga_channel,bench_read_window_unaligned_cycles,1.273
sga_channel,cell_area_um2,262183
sga_channel,core_area_um2,1.49371e+06
sga_channel,die_area_um2,1.5143e+06
sga_channel,excepted_endpoints,0
sga_channel,exceptions,4
sga_channel,hold_slack_ns,0.079687
sga_channel,period_ns,8.7
sga_channel,power_mw,6.68143
sga_channel,setup_slack_ns,0.178828
sga_channel,synth_cells,5931
sga_channel,timed_endpoints,10286
sga_channel,wire_length_um,1.21462e+06
sga_top,bench_bank_stream_longest_cycles,65
sga_top,bench_bank_stream_words_in_flight,31
sga_top,bench_dma_read_cell_ns,84.72
sga_top,bench_dma_write_cell_ns,60.92
sga_top,bench_read_latency_cycles,11
sga_top,bench_read_window_cycles,1.248
sga_top,bench_read_window_random_cycles,1.239
sga_top,bench_read_window_unaligned_cycles,1.273
sga_top,cell_area_um2,1.7069e+06
sga_top,core_area_um2,1.12602e+07
sga_top,die_area_um2,1.14064e+07
sga_top,excepted_endpoints,19127
sga_top,exceptions,25
sga_top,hold_slack_ns,0.026968
sga_top,max_delays_ns,8
sga_top,period_ns,8.7
sga_top,power_mw,101.21
sga_top,setup_slack_ns,-0.210808
sga_top,synth_cells,47075
sga_top,timed_endpoints,47550
sga_top,wire_length_um,1.00473e+07
