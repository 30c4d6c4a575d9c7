s/^            write_waiting <= write_due \& read_next;$/            write_waiting <= write_due \& (read_next | sums);/
