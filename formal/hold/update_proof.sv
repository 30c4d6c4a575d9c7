// Lanes 0 and 1 as designed, with the hold where the update flag enters its
// pipeline, and again with the hold at the LMS update's enable. Both take the
// same inputs, and the template data and the errors are free.
module update_proof (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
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
    input  wire [15:0] code,
    input  wire [63:0] template_words,
    input  wire [15:0] error0,
    input  wire [15:0] error1
);

    wire        template_mode;
    wire        template_valid;
    wire        quiet;
    wire [3:0]  baseline_step;
    wire        update;
    wire [3:0]  tap_step;
    wire        update_at_enable;
    wire [3:0]  tap_step_at_enable;
    wire [15:0] own_sample0;
    wire [15:0] own_sample1;
    wire [31:0] taps0;
    wire [31:0] taps1;
    wire [35:0] weights0;
    wire [35:0] weights1;
    wire [35:0] weights0_at_enable;
    wire [35:0] weights1_at_enable;

    // Sequencers, as designed and with the hold at the enable
    record_sequencer sequencer (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step (step),
        .next_step (next_step), .next_word_push (next_word_push), .next_word_mode (next_word_mode),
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
        .template_write_data (), .template_write_mask (),
        .template_mode (template_mode), .template_valid (template_valid), .quiet (quiet),
        .baseline_step (baseline_step), .update (update), .tap_step (tap_step),
        .average_read (), .read_word (), .average_write (), .average_first (), .write_word ()
    );

    record_sequencer_hold_at_enable sequencer_at_enable (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step (step),
        .next_step (next_step), .next_word_push (next_word_push), .next_word_mode (next_word_mode),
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
        .template_write_data (), .template_write_mask (),
        .template_mode (), .template_valid (), .quiet (),
        .baseline_step (), .update (update_at_enable), .tap_step (tap_step_at_enable),
        .average_read (), .read_word (), .average_write (), .average_first (), .write_word ()
    );

    // Template path of lanes 0 and 1
    canceller #(.TAPS (2), .LANE (0)) lane0 (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step (step),
        .sample_code (code[7:0]),
        .template_word0 (template_words[15:0]), .template_word1 (template_words[31:16]),
        .template_mode (template_mode), .template_valid (template_valid),
        .partner_sample (own_sample1), .quiet (quiet), .baseline_step (baseline_step),
        .weights (weights0), .own_sample (own_sample0), .taps (taps0), .error (), .error_next ()
    );

    canceller #(.TAPS (2), .LANE (1)) lane1 (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step (step),
        .sample_code (code[15:8]),
        .template_word0 (template_words[47:32]), .template_word1 (template_words[63:48]),
        .template_mode (template_mode), .template_valid (template_valid),
        .partner_sample (own_sample0), .quiet (quiet), .baseline_step (baseline_step),
        .weights (weights1), .own_sample (own_sample1), .taps (taps1), .error (), .error_next ()
    );

    // LMS updates
    lms_update #(.TAPS (2)) lms0 (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step (step), .taps (taps0),
        .error_next (error0), .update (update), .tap_step (tap_step), .weights (weights0)
    );

    lms_update #(.TAPS (2)) lms1 (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step (step), .taps (taps1),
        .error_next (error1), .update (update), .tap_step (tap_step), .weights (weights1)
    );

    lms_update #(.TAPS (2)) lms0_at_enable (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step (step), .taps (taps0),
        .error_next (error0), .update (update_at_enable), .tap_step (tap_step_at_enable),
        .weights (weights0_at_enable)
    );

    lms_update #(.TAPS (2)) lms1_at_enable (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step (step), .taps (taps1),
        .error_next (error1), .update (update_at_enable), .tap_step (tap_step_at_enable),
        .weights (weights1_at_enable)
    );

    // Statements
    // The weights agree, and where the two update flags in C4 differ, the
    // Booth digits there are zero.
    wire digits_zero0 = ~|{lms0.booth_negative, lms0.booth_single, lms0.booth_double};
    wire digits_zero1 = ~|{lms1.booth_negative, lms1.booth_single, lms1.booth_double};
    wire weights_equal = (weights0 == weights0_at_enable) & (weights1 == weights1_at_enable);
    wire flags_zero = (update == update_at_enable) | (digits_zero0 & digits_zero1);

`ifndef CONTROL
    // Strengthening for the induction
    // Both sequencers hold the same record and word facts, and both pairs of
    // LMS updates the same taps, digits, scaled errors and rounding bits.
    wire sequencers_agree =
        (sequencer.in_record == sequencer_at_enable.in_record) &
        (sequencer.word_index == sequencer_at_enable.word_index) &
        (sequencer.record_blank == sequencer_at_enable.record_blank) &
        (sequencer.record_hold == sequencer_at_enable.record_hold) &
        (sequencer.record_mu == sequencer_at_enable.record_mu) &
        (sequencer.begins_at == sequencer_at_enable.begins_at) &
        (sequencer.mu_c3 == sequencer_at_enable.mu_c3) &
        (sequencer.word_t == sequencer_at_enable.word_t) &
        (sequencer.word_c1 == sequencer_at_enable.word_c1) &
        (sequencer.word_c2 == sequencer_at_enable.word_c2) &
        (sequencer.word_c3 == sequencer_at_enable.word_c3) &
        (sequencer.word_c4 == sequencer_at_enable.word_c4);

    wire lms_agree =
        (lms0.taps_c2 == lms0_at_enable.taps_c2) &
        (lms0.taps_c3 == lms0_at_enable.taps_c3) &
        (lms0.booth_negative == lms0_at_enable.booth_negative) &
        (lms0.booth_single == lms0_at_enable.booth_single) &
        (lms0.booth_double == lms0_at_enable.booth_double) &
        (lms0.error_c4 == lms0_at_enable.error_c4) &
        (lms0.rounding_c4 == lms0_at_enable.rounding_c4) &
        (lms1.taps_c2 == lms1_at_enable.taps_c2) &
        (lms1.taps_c3 == lms1_at_enable.taps_c3) &
        (lms1.booth_negative == lms1_at_enable.booth_negative) &
        (lms1.booth_single == lms1_at_enable.booth_single) &
        (lms1.booth_double == lms1_at_enable.booth_double) &
        (lms1.error_c4 == lms1_at_enable.error_c4) &
        (lms1.rounding_c4 == lms1_at_enable.rounding_c4);

    // Record words down the pipeline, positions 0 to 5
    wire [11:0] word [0:5];

    assign word[0] = {1'b0, sequencer.word_index};
    assign word[1] = {1'b0, sequencer.word_t};
    assign word[2] = {1'b0, sequencer.word_c1};
    assign word[3] = {1'b0, sequencer.word_c2};
    assign word[4] = {1'b0, sequencer.word_c3};
    assign word[5] = {1'b0, sequencer.word_c4};

    // A word is either the first of a record or follows the word behind it.
    wire words_follow =
        ((word[0] == 12'd0) | (word[0] == word[1] + 12'd1)) &
        ((word[1] == 12'd0) | (word[1] == word[2] + 12'd1)) &
        ((word[2] == 12'd0) | (word[2] == word[3] + 12'd1)) &
        ((word[3] == 12'd0) | (word[3] == word[4] + 12'd1)) &
        ((word[4] == 12'd0) | (word[4] == word[5] + 12'd1));

    // The template is zero from word 512 in stage T and from word 513 in
    // lane 0's partner tap, the lanes' taps and the digits in C4.
    wire template_zero =
        (~sequencer.valid_t | (word[1] < 12'd512)) &
        ((word[2] < 12'd512) | ((lane0.own_current == 16'd0) & (lane1.own_current == 16'd0))) &
        ((word[2] < 12'd513) | (lane0.gen_partner_previous.partner_previous == 16'd0)) &
        ((word[3] < 12'd513) | ((lms0.taps_c2 == 32'd0) & (lms1.taps_c2 == 32'd0))) &
        ((word[4] < 12'd513) | ((lms0.taps_c3 == 32'd0) & (lms1.taps_c3 == 32'd0))) &
        ((word[5] < 12'd513) | (digits_zero0 & digits_zero1));

    // Update flags down the pipeline
    // A word that adapts without the hold belongs to the record at position
    // 0, or that record started after it. The two placements disagree only
    // on words of the record before the one now running.
    reg [5:1] follows_record;
    reg [5:1] flag_agrees;
    integer position;

    always @* begin
        for (position = 1; position <= 5; position = position + 1) begin
            follows_record[position] = ~sequencer_at_enable.update_at[position] |
                (sequencer.in_record & (word[0] == word[position] + position)) |
                (word[position] + position >= 12'd2048);
            flag_agrees[position] = (~sequencer.update_at[position] | sequencer_at_enable.update_at[position]) &
                ((sequencer.update_at[position] == (sequencer_at_enable.update_at[position] & ~sequencer.record_hold)) |
                 (sequencer.in_record & (word[0] < position) & (word[position] + position >= 12'd2048)));
        end
    end

    // The sequencer's next word indexes and last-word flags follow its word
    // index.
    wire word_helpers =
        (sequencer.word_plus_one == sequencer.word_index + 11'd1) &
        (sequencer.word_plus_two == sequencer.word_index + 11'd2) &
        (sequencer.word_last == (&sequencer.word_index)) &
        (sequencer.word_before_last == (sequencer.word_index == 11'd2046)) &
        (sequencer_at_enable.word_plus_one == sequencer.word_plus_one) &
        (sequencer_at_enable.word_plus_two == sequencer.word_plus_two) &
        (sequencer_at_enable.word_last == sequencer.word_last) &
        (sequencer_at_enable.word_before_last == sequencer.word_before_last);

    wire held = sequencers_agree & lms_agree & words_follow & template_zero & word_helpers &
        (&follows_record) & (&flag_agrees);
`endif

    // The core domain's reset is low over at least one rising core_clk edge
    // after power-up, and the weights are compared from that edge on. Scan
    // shift is left out, because scan_en opens the record registers' gate
    // in the middle of a record.
    reg reset_edge = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            reset_edge <= 1'b1;

    always @* begin
        assume (!scan_en);
        if (!reset_edge) begin
            assume (!rst_n);
        end else begin
`ifdef WEIGHTS
            assert (weights_equal);
`else
            assert (flags_zero);
`endif
`ifndef CONTROL
            assert (held);
`endif
        end
    end

endmodule
