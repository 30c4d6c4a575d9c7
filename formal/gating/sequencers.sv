// Release 3.0's record sequencer and release 3.1's on the same inputs, with
// the reset and the capture FIFO's look-ahead as the chip has them. Every
// harness of the gating proofs holds one pair and takes the lane controls of
// each release from its own sequencer. The script turns every clock gate
// into an enable on core_clk, so each solver step is one core_clk cycle.
module sequencer_pair (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        step,
    input  wire        next_step,
    input  wire        next_word_push,
    input  wire        next_word_mode,
    input  wire        word_push,
    input  wire        word_blank,
    input  wire        word_mode,
    input  wire [3:0]  cfg_mu,
    input  wire [3:0]  cfg_kb,
    input  wire [11:0] cfg_quiet_start,
    input  wire [11:0] cfg_quiet_length,
    input  wire [16:0] cfg_push_count,
    input  wire        cfg_hold_taps,
    input  wire        cfg_push_error,
    input  wire        tmpl_write,
    input  wire        tmpl_channel,
    input  wire        tmpl_mode,
    input  wire [9:0]  tmpl_index,
    input  wire [15:0] tmpl_data,
    input  wire        readout_request,
    input  wire        packet_dropped,
    input  wire        readout_done,
    output wire        started
);

    record_sequencer_r30 previous (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .step (step), .next_step (next_step),
        .next_word_push (next_word_push), .next_word_mode (next_word_mode),
        .word_push (word_push), .word_blank (word_blank), .word_mode (word_mode),
        .cfg_mu (cfg_mu), .cfg_kb (cfg_kb), .cfg_quiet_start (cfg_quiet_start),
        .cfg_quiet_length (cfg_quiet_length), .cfg_push_count (cfg_push_count),
        .cfg_hold_taps (cfg_hold_taps), .cfg_push_error (cfg_push_error),
        .tmpl_write (tmpl_write), .tmpl_channel (tmpl_channel), .tmpl_mode (tmpl_mode),
        .tmpl_index (tmpl_index), .tmpl_data (tmpl_data),
        .readout_request (readout_request), .packet_dropped (packet_dropped),
        .readout_done (readout_done),
        .readout_start (), .header_averaged (), .header_held_off (), .header_ignored (),
        .header_dropped (), .run_complete (), .error_flag (), .template_read (),
        .template_write (), .template_address0 (), .template_address1 (),
        .template_write_data (), .template_write_mask (), .template_mode (),
        .template_valid (), .quiet (), .baseline_step (), .update (), .tap_step (),
        .average_read (), .read_word (), .average_write (), .average_first (), .write_word ()
    );

    record_sequencer current (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .step (step), .next_step (next_step),
        .next_word_push (next_word_push), .next_word_mode (next_word_mode),
        .word_push (word_push), .word_blank (word_blank), .word_mode (word_mode),
        .cfg_mu (cfg_mu), .cfg_kb (cfg_kb), .cfg_quiet_start (cfg_quiet_start),
        .cfg_quiet_length (cfg_quiet_length), .cfg_push_count (cfg_push_count),
        .cfg_hold_taps (cfg_hold_taps), .cfg_push_error (cfg_push_error),
        .tmpl_write (tmpl_write), .tmpl_channel (tmpl_channel), .tmpl_mode (tmpl_mode),
        .tmpl_index (tmpl_index), .tmpl_data (tmpl_data),
        .readout_request (readout_request), .packet_dropped (packet_dropped),
        .readout_done (readout_done),
        .readout_start (), .header_averaged (), .header_held_off (), .header_ignored (),
        .header_dropped (), .run_complete (), .error_flag (), .template_read (),
        .template_write (), .template_address0 (), .template_address1 (),
        .template_write_data (), .template_write_mask (), .template_mode (),
        .template_valid (), .quiet (), .baseline_step (), .update (), .tap_step (),
        .average_read (), .read_word (), .average_write (), .average_first (), .write_word ()
    );

    // Reset
    // The core domain's reset is low over at least one rising edge after
    // power-up, and the comparisons start at that edge.
    reg reset_edge = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            reset_edge <= 1'b1;

    assign started = reset_edge;

    always @*
        if (!reset_edge)
            assume (!rst_n);

    // Capture FIFO
    // The FIFO's output register takes what next_step and next_word showed
    // at every rising edge out of reset, and it is clear in reset, when the
    // FIFO shows nothing either.
    reg step_ahead;
    reg push_ahead;
    reg mode_ahead;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_ahead <= 1'b0;
            push_ahead <= 1'b0;
            mode_ahead <= 1'b0;
        end else begin
            step_ahead <= next_step;
            push_ahead <= next_word_push;
            mode_ahead <= next_word_mode;
        end
    end

    always @* begin
        assume (step == step_ahead);
        assume (word_push == push_ahead);
        assume (word_mode == mode_ahead);
        if (!rst_n)
            assume (!next_step & !next_word_push & !next_word_mode & !word_blank);
    end

    // Sequencer invariants
    // Release 3.1's sequencer holds every register of release 3.0's with
    // the same value, and its activity flags follow release 3.0's state of
    // the cycle before. These facts make the statements of each harness
    // inductive.
    reg [4:1] record_at;
    reg       canceller_active;
    reg       lms_active;
    reg       averager_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_at <= 4'd0;
            canceller_active <= 1'b0;
            lms_active <= 1'b0;
            averager_active <= 1'b0;
        end else begin
            if (step)
                record_at <= {record_at[3:1], previous.in_record};
            canceller_active <= previous.in_record_ahead | previous.in_record_next | previous.in_record |
                                (|record_at);
            lms_active <= |previous.update_at;
            averager_active <= previous.busy;
        end
    end

    // Record words and their indexes down the pipeline, with positions 5
    // and 6 kept here. A record word below its last (2,047, or what the
    // controls' short records define) is followed by the next word of its
    // record, and any other word by word 0, which a word outside a record
    // also has.
`ifndef RECORD_LAST
`define RECORD_LAST 2047
`endif
    localparam [10:0] LAST_WORD = `RECORD_LAST;

    reg [10:0] word_c5;
    reg [6:5]  record_late;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_c5 <= 11'd0;
            record_late <= 2'd0;
        end else if (step) begin
            word_c5 <= previous.word_c4;
            record_late <= {record_late[5], record_at[4]};
        end
    end

    function automatic follows(input [10:0] later, input later_in, input [10:0] earlier,
                               input earlier_in);
        follows = (~later_in | (later == 11'd0) | earlier_in) &
            ((earlier_in & (earlier != LAST_WORD)) ? (later_in & (later == earlier + 11'd1))
                                                 : (later == 11'd0));
    endfunction

    wire [6:0]  in_at = {record_late, record_at, previous.in_record};
    wire [10:0] word_index = previous.word_index;
    wire        counter_follows = (previous.in_record | (word_index == 11'd0)) &
        (previous.word_plus_one == word_index + 11'd1) &
        (previous.word_plus_two == word_index + 11'd2) &
        (previous.word_last == (word_index == LAST_WORD)) &
        (previous.word_before_last == (word_index == LAST_WORD - 11'd1));
    wire words_follow = counter_follows &
        follows(word_index, in_at[0], previous.word_t, in_at[1]) &
        follows(previous.word_t, in_at[1], previous.word_c1, in_at[2]) &
        follows(previous.word_c1, in_at[2], previous.word_c2, in_at[3]) &
        follows(previous.word_c2, in_at[3], previous.word_c3, in_at[4]) &
        follows(previous.word_c3, in_at[4], previous.word_c4, in_at[5]) &
        follows(previous.word_c4, in_at[5], word_c5, in_at[6]) &
        ((previous.averaged_at & ~in_at[5:1]) == 5'd0) & (~previous.averaged | in_at[0]) &
        ((previous.update_at & ~in_at[5:1]) == 5'd0) & ((previous.quiet_at & ~in_at[4:1]) == 4'd0) &
        (~previous.valid_t | in_at[1]);

    // The run state is a legal one, and no averaged word is in the pipeline
    // unless a run is in progress or draining.
    wire [2:0] run_state = previous.run_state;
    wire runs_follow = (run_state <= 3'd4) &
        ((run_state == 3'd1) | (run_state == 3'd3) | ~previous.busy);

    wire registers_equal =
        (current.in_record == previous.in_record) &
        (current.word_index == previous.word_index) &
        (current.word_plus_one == previous.word_plus_one) &
        (current.word_plus_two == previous.word_plus_two) &
        (current.word_last == previous.word_last) &
        (current.word_before_last == previous.word_before_last) &
        (current.averaged == previous.averaged) &
        (current.first == previous.first) &
        (current.record_mode == previous.record_mode) &
        (current.record_blank == previous.record_blank) &
        (current.record_hold == previous.record_hold) &
        (current.record_mu == previous.record_mu) &
        (current.record_kb == previous.record_kb) &
        (current.record_quiet_start == previous.record_quiet_start) &
        (current.record_quiet_end == previous.record_quiet_end) &
        (current.run_state == previous.run_state) &
        (current.readout_start == previous.readout_start) &
        (current.records_left == previous.records_left) &
        (current.valid_t == previous.valid_t) &
        (current.mode_t == previous.mode_t) &
        (current.update_at == previous.update_at) &
        (current.averaged_at == previous.averaged_at) &
        (current.first_at == previous.first_at) &
        (current.quiet_at == previous.quiet_at) &
        (current.begins_at == previous.begins_at) &
        (current.word_t == previous.word_t) &
        (current.word_c1 == previous.word_c1) &
        (current.word_c2 == previous.word_c2) &
        (current.word_c3 == previous.word_c3) &
        (current.word_c4 == previous.word_c4) &
        (current.kb_c2 == previous.kb_c2) &
        (current.mu_c3 == previous.mu_c3) &
        (current.write_pending == previous.write_pending) &
        (current.hold_full == previous.hold_full) &
        (current.hold_writing == previous.hold_writing) &
        (current.hold_channel == previous.hold_channel) &
        (current.hold_mode == previous.hold_mode) &
        (current.hold_address == previous.hold_address) &
        (current.hold_upper == previous.hold_upper) &
        (current.hold_data == previous.hold_data);

    wire activity_follows =
        (current.record_at == record_at) &
        (current.canceller_active == canceller_active) &
        (current.lms_active == lms_active) &
        (current.averager_active == averager_active);

`ifndef CONTROL
    always @*
        if (reset_edge) begin
            assert (registers_equal);
            assert (activity_follows);
            assert (words_follow);
            assert (runs_follow);
        end
`endif

endmodule
