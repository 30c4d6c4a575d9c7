// Lanes 0 and 1 of channel A's LMS update of release 3.0 and of release 3.1,
// each pair behind its own sequencer, on the same inputs.
module lms_proof (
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
    input  wire [63:0] taps,
    input  wire [31:0] error_next,
    input  wire [31:0] error_next_other
);

    wire started;

    sequencer_pair sequencers (
        .clk (clk), .rst_n (rst_n), .step (step), .next_step (next_step),
        .next_word_push (next_word_push), .next_word_mode (next_word_mode),
        .word_push (word_push), .word_blank (word_blank), .word_mode (word_mode),
        .cfg_mu (cfg_mu), .cfg_kb (cfg_kb), .cfg_quiet_start (cfg_quiet_start),
        .cfg_quiet_length (cfg_quiet_length), .cfg_push_count (cfg_push_count),
        .cfg_hold_taps (cfg_hold_taps), .cfg_push_error (cfg_push_error),
        .tmpl_write (tmpl_write), .tmpl_channel (tmpl_channel), .tmpl_mode (tmpl_mode),
        .tmpl_index (tmpl_index), .tmpl_data (tmpl_data),
        .readout_request (readout_request), .packet_dropped (packet_dropped),
        .readout_done (readout_done), .started (started)
    );

    // Inputs from the canceller
    // The taps are the same in both releases at every edge, and the error
    // of a record word in C3 is too, which the canceller proof shows.
    // Otherwise release 3.1's error is free.
    wire [6:0]  record_at = sequencers.in_at;
    wire [31:0] error_next_current = record_at[4] ? error_next : error_next_other;

    // The core's qualified step of release 3.1, as tarawa_core makes it
    wire lms_step = step & sequencers.current.lms_active;

    // Release 3.0
    wire [35:0] previous_weights0;
    wire [35:0] previous_weights1;

    lms_update_r30 #(.TAPS (2)) previous_lane0 (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .step (step), .taps (taps[31:0]),
        .error_next (error_next[15:0]), .update (sequencers.previous.update),
        .tap_step (sequencers.previous.tap_step), .weights (previous_weights0)
    );

    lms_update_r30 #(.TAPS (2)) previous_lane1 (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .step (step), .taps (taps[63:32]),
        .error_next (error_next[31:16]), .update (sequencers.previous.update),
        .tap_step (sequencers.previous.tap_step), .weights (previous_weights1)
    );

    // Release 3.1
    wire [35:0] current_weights0;
    wire [35:0] current_weights1;

    lms_update #(.TAPS (2)) current_lane0 (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .step (lms_step), .taps (taps[31:0]),
        .error_next (error_next_current[15:0]), .update (sequencers.current.update),
        .tap_step (sequencers.current.tap_step), .weights (current_weights0)
    );

    lms_update #(.TAPS (2)) current_lane1 (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .step (lms_step), .taps (taps[63:32]),
        .error_next (error_next_current[31:16]), .update (sequencers.current.update),
        .tap_step (sequencers.current.tap_step), .weights (current_weights1)
    );

    // New weights
    // Stage C4 is a function of the weights and of the Booth digits, scaled
    // errors and rounding bit that C3 leaves. The script cuts release 3.1's
    // new weights, and they equal release 3.0's wherever those registers do.
    function automatic c4_equal(input [35:0] weights_a, input [35:0] weights_b,
                                input [15:0] negative_a, input [15:0] negative_b,
                                input [15:0] single_a, input [15:0] single_b,
                                input [15:0] double_a, input [15:0] double_b,
                                input [61:0] error_a, input [61:0] error_b,
                                input rounding_a, input rounding_b);
        c4_equal = (weights_a == weights_b) & (negative_a == negative_b) & (single_a == single_b) &
            (double_a == double_b) & (error_a == error_b) & (rounding_a == rounding_b);
    endfunction

    wire c4_lane0 = c4_equal(previous_weights0, current_weights0,
        previous_lane0.booth_negative, current_lane0.booth_negative,
        previous_lane0.booth_single, current_lane0.booth_single,
        previous_lane0.booth_double, current_lane0.booth_double,
        previous_lane0.error_c4, current_lane0.error_c4,
        previous_lane0.rounding_c4, current_lane0.rounding_c4);
    wire c4_lane1 = c4_equal(previous_weights1, current_weights1,
        previous_lane1.booth_negative, current_lane1.booth_negative,
        previous_lane1.booth_single, current_lane1.booth_single,
        previous_lane1.booth_double, current_lane1.booth_double,
        previous_lane1.error_c4, current_lane1.error_c4,
        previous_lane1.rounding_c4, current_lane1.rounding_c4);

    always @* begin
        if (c4_lane0)
            assume (current_lane0.weights_next == previous_lane0.weights_next);
        if (c4_lane1)
            assume (current_lane1.weights_next == previous_lane1.weights_next);
    end

    // Invariants
    // The registers of an adapting word agree in every position that the
    // word holds in the update's pipeline.
    wire [5:1] update_at = sequencers.previous.update_at;
    wire pipeline_holds =
        (~update_at[3] | ((previous_lane0.taps_c2 == current_lane0.taps_c2) &
                          (previous_lane1.taps_c2 == current_lane1.taps_c2))) &
        (~update_at[4] | ((previous_lane0.taps_c3 == current_lane0.taps_c3) &
                          (previous_lane1.taps_c3 == current_lane1.taps_c3))) &
        (~update_at[5] | (c4_lane0 & c4_lane1));

`ifndef CONTROL
    always @*
        if (started)
            assert (pipeline_holds);
`endif

    // Statements
    // The weights of both lanes are the same in every cycle.
    wire weights_equal = (previous_weights0 == current_weights0) & (previous_weights1 == current_weights1);

    always @*
        if (started)
            assert (weights_equal);

endmodule
