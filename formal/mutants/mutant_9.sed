# sram_template.v:78, '~rst_n' stuck at 0 in the enable of u_read_data_gate
s/^module sram_template (/module sram_template_mutant (/
s/(read_taken | ~rst_n)/(read_taken | 1'b0)/
