# file: rtl/record_sequencer.v
# runs: gaps readout m2
# Control: busy holds one cycle past the last write, so a readout start,
# its end and re-arm, and a run's completion come one cycle later than the
# allowed move. The comparison must fail.
/^    assign busy = /{
i\    reg busy_tail;\
\
    always @(posedge clk or negedge rst_n)\
        if (!rst_n)\
            busy_tail <= 1'b0;\
        else\
            busy_tail <= write_pending;\

s/write_pending;$/write_pending | busy_tail;/
}
