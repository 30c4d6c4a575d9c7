# file: rtl/averager_lane.v
# runs: gaps readout
# Control: each bin pair is summed and written a cycle early, in the cycle
# before the step that follows its odd bin. The comparison must fail.
s/^    wire        sums = step & pair_open;/    wire        sums = next_step \& pair_open;/
