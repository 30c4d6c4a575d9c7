s/^            bins_write_data <= {stored\[63:32\] + high_wide, stored\[31:0\] + low_wide};$/            bins_write_data <= {stored[63:32] + low_wide, stored[31:0] + high_wide};/
