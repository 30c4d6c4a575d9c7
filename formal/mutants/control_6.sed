# sram_bins.v:59, read_taken stuck at 0 in the enable of u_read_data_gate
s/^module sram_bins (/module sram_bins_mutant (/
s/(read_taken | ~rst_n)/(1'b0 | ~rst_n)/
