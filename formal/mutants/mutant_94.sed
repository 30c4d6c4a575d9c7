# record_sequencer.v:494, '~rst_n' stuck at 1 in the enable of u_dropped_gate
s/^module record_sequencer (/module record_sequencer_mutant (/
s/((|dropped_events) | readout_start | ~rst_n)/((|dropped_events) | readout_start | 1'b1)/
