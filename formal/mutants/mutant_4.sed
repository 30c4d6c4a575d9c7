# clock_gate.v:9, test_enable inverted at pin SCE of u_write_data_gate in the averager
s/^module averager_lane (/module averager_lane_mutant (/
/^    clock_gate u_write_data_gate (/,/);/s/\.test_enable (scan_en),/.test_enable (~scan_en),/
