# record_sequencer.v:473, '~rst_n' inverted in the enable of u_averaged_gate
s/^module record_sequencer (/module record_sequencer_mutant (/
s/(averaged_event | readout_start | ~rst_n)/(averaged_event | readout_start | rst_n)/
