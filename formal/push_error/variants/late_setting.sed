# push_error reaches the error flag through one more register, one core cycle late
s/^\( *\)| (ignored_event & cfg_push_error);$/\1| (ignored_event \& push_error_late);/
/^    assign header_dropped = count_dropped;$/a\
\
    reg push_error_late;\
\
    always @(posedge clk or negedge rst_n)\
        if (!rst_n)\
            push_error_late <= 1'b0;\
        else\
            push_error_late <= cfg_push_error;
