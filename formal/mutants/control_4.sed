# averager_lane.v, u_write_data_gate opens with the odd error's step, a step early
s/^module averager_lane (/module averager_lane_mutant (/
s/\.enable      (sums | ~rst_n),/.enable      (takes_high | ~rst_n),/
