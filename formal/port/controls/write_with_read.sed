/^        end else if (read_next) begin$/,/^            bins_write <= 1'b0;$/s/^            bins_write <= 1'b0;$/            bins_write <= sums;/
