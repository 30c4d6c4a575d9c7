s/^    wire write_due = sums | write_waiting;$/    wire write_due = (sums \& ~(average_read \& ~read_word[0])) | write_waiting;/
s/^            write_waiting <= write_due \& read_next;$/            write_waiting <= sums \& average_read \& ~read_word[0];/
