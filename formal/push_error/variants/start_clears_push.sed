# The readout start clears a push error of its own cycle together with the flag
s/^\( *\)error_flag <= (error_flag & ~readout_start) | (|dropped_events)$/\1error_flag <= ((error_flag | (ignored_event \& cfg_push_error)) \& ~readout_start) | (|dropped_events);/
/^ *| (ignored_event & cfg_push_error);$/d
