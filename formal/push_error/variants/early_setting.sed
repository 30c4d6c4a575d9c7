# cfg_push_error shows the value of a HOLD in the cycle in which it leaves the
# command FIFO, so a push of the cycle before follows the new value
s/^    output reg         cfg_push_error,$/    output wire        cfg_push_error,/
s/^\( *\)cfg_push_error <= /\1push_error_setting <= /
/^    assign command_fields = command_entry\[27:0\];$/a\
\
    reg push_error_setting;\
\
    assign cfg_push_error = (command_valid & (command_kind == KIND_HOLD)) ? command_fields[1] : push_error_setting;
