# record_sequencer.v:473, averaged_event stuck at 0 in the enable of u_averaged_gate
s/^module record_sequencer (/module record_sequencer_mutant (/
s/(averaged_event | readout_start | ~rst_n)/(1'b0 | readout_start | ~rst_n)/
