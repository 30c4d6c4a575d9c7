# The error flag clears when the sequencer takes a readout request
s/^\( *\)error_flag <= (error_flag & ~readout_start)/\1error_flag <= (error_flag \& ~request_taken)/
