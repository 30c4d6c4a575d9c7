# file: rtl/averager_lane.v
# runs: gaps readout
# Control: each bin pair is written a cycle late, two cycles after the step
# that sums it. The comparison must fail.
s/^    wire write_due = sums | write_waiting;/    reg  sums_last;\
    always @(posedge clk) sums_last <= sums;\
    wire write_due = sums_last | write_waiting;/
