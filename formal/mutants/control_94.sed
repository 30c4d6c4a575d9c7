# record_sequencer.v:494, |dropped_events stuck at 0 in the enable of u_dropped_gate
s/^module record_sequencer (/module record_sequencer_mutant (/
s/((|dropped_events) | readout_start | ~rst_n)/(1'b0 | readout_start | ~rst_n)/
