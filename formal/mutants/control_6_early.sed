# sram_bins.v:59, read_enable for read_taken in the enable of u_read_data_gate, a cycle early
s/^module sram_bins (/module sram_bins_mutant (/
s/(read_taken | ~rst_n)/(read_enable | ~rst_n)/
