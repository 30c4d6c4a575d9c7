s/^            write_waiting <= write_due \& read_next;$/            write_waiting <= 1'b0;/
