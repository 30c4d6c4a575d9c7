s/^        end else if (read_next) begin$/        end else if (read_next \& ~sums) begin/
