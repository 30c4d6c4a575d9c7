# sram_bins.v:59, '~rst_n' stuck at 1 in 'read_taken | ~rst_n' of u_read_data_gate
s/^module sram_bins (/module sram_bins_mutant (/
s/(read_taken | ~rst_n)/(read_taken | 1'b1)/
