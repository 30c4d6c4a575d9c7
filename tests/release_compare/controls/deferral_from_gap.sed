# file: rtl/averager_lane.v
# runs: gaps
# Control: a record's last pair is held back a cycle whenever the next
# averaged record starts one word after it, and then goes ahead of any read,
# so the deferral is decided from the gap and not from the cycle. The
# comparison must fail.
s/^    wire write_due = sums | write_waiting;/    wire gap_one = sums \& average_read \& (read_word == 11'd0);\
    wire write_due = (sums \& ~gap_one) | write_waiting;/
s/^            write_waiting <= write_due & read_next;/            write_waiting <= (write_due \& read_next) | gap_one;/
s/^        end else if (read_next) begin/        end else if (read_next \& ~write_waiting) begin/
