# The hold at the LMS update's enable: the update flags run as in release 1.0,
# and the record's hold gates the update at the end of their pipeline
s/^module record_sequencer (/module record_sequencer_hold_at_enable (/
s/update_at <= {update_at\[4:1\], in_record & record_blank & ~record_hold};/update_at <= {update_at[4:1], in_record \& record_blank};/
s/^\( *\)assign update = update_at\[5\];/\1assign update = update_at[5] \& ~record_hold;/
