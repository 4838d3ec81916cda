name,figure,value
sga_top,bench_bank_stream_longest_cycles,63
sga_top,bench_bank_stream_words_in_flight,31
sga_top,bench_read_latency_cycles,11
sga_top,bench_read_window_cycles,1.248
sga_top,bench_read_window_random_cycles,1.244
sga_top,synth_cells,58404
