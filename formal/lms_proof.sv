// Lane 0's weights against a mutated copy of its LMS update. Both copies
// take their inputs from one record sequencer and the T stages of lanes 0
// and 1. Every input of those, the template data and C3's error are free.
module lms_proof (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        step,
    input  wire        word_push,
    input  wire        word_blank,
    input  wire        word_mode,
    input  wire [3:0]  cfg_mu,
    input  wire [3:0]  cfg_kb,
    input  wire [11:0] cfg_quiet_start,
    input  wire [11:0] cfg_quiet_length,
    input  wire [16:0] cfg_push_count,
    input  wire        cfg_hold_taps,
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
    input  wire [35:0] partner_weights,
    input  wire [15:0] error
);

    wire        template_mode;
    wire        template_valid;
    wire        quiet;
    wire [3:0]  baseline_step;
    wire        update;
    wire [3:0]  tap_step;
    wire [15:0] own_sample0;
    wire [15:0] own_sample1;
    wire [31:0] taps0;
    wire [35:0] weights;
    wire [35:0] mutant_weights;

    record_sequencer sequencer (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step (step),
        .word_push (word_push), .word_blank (word_blank), .word_mode (word_mode),
        .cfg_mu (cfg_mu), .cfg_kb (cfg_kb), .cfg_quiet_start (cfg_quiet_start),
        .cfg_quiet_length (cfg_quiet_length), .cfg_push_count (cfg_push_count),
        .cfg_hold_taps (cfg_hold_taps),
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

    canceller #(.TAPS (2), .LANE (0)) lane0 (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step (step),
        .sample_code (code[7:0]),
        .template_word0 (template_words[15:0]), .template_word1 (template_words[31:16]),
        .template_mode (template_mode), .template_valid (template_valid),
        .partner_sample (own_sample1), .quiet (quiet), .baseline_step (baseline_step),
        .weights (weights), .own_sample (own_sample0), .taps (taps0), .error (), .error_next ()
    );

    canceller #(.TAPS (2), .LANE (1)) lane1 (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step (step),
        .sample_code (code[15:8]),
        .template_word0 (template_words[47:32]), .template_word1 (template_words[63:48]),
        .template_mode (template_mode), .template_valid (template_valid),
        .partner_sample (own_sample0), .quiet (quiet), .baseline_step (baseline_step),
        .weights (partner_weights), .own_sample (own_sample1), .taps (), .error (), .error_next ()
    );

    lms_update #(.TAPS (2)) gold (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step (step), .taps (taps0),
        .error_next (error), .update (update), .tap_step (tap_step), .weights (weights)
    );

    lms_update_mutant #(.TAPS (2)) mutant (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step (step), .taps (taps0),
        .error_next (error), .update (update), .tap_step (tap_step), .weights (mutant_weights)
    );

    // Strengthening for the induction
    // The copies hold the same taps, Booth digits and scaled errors. Their
    // rounding bits differ only while the digits in C4 are those of the word
    // before a record's first word, whose taps are zero, and the flags of a
    // record's first word down the pipeline say so.
    wire booth_zero = ~|{gold.booth_negative, gold.booth_single, gold.booth_double};
    wire record_begins = sequencer.in_record & (sequencer.word_index == 11'd0);
    wire not_continuing = ~sequencer.in_record | (&sequencer.word_index);
    wire [31:0] lane0_taps = {lane0.gen_partner_previous.partner_previous, lane0.own_current};

    // The sequencer's next word indexes and last-word flags follow its word
    // index.
    wire word_helpers =
        (sequencer.word_plus_one == sequencer.word_index + 11'd1) &
        (sequencer.word_plus_two == sequencer.word_index + 11'd2) &
        (sequencer.word_last == (&sequencer.word_index)) &
        (sequencer.word_before_last == (sequencer.word_index == 11'd2046));

    wire held = word_helpers &
        (gold.taps_c2 == mutant.taps_c2) &
        (gold.taps_c3 == mutant.taps_c3) &
        (gold.booth_negative == mutant.booth_negative) &
        (gold.booth_single == mutant.booth_single) &
        (gold.booth_double == mutant.booth_double) &
        (gold.error_c4 == mutant.error_c4) &
        ((gold.rounding_c4 == mutant.rounding_c4) | booth_zero) &
        (((|sequencer.mu_c3) == gold.rounding_c4) | booth_zero) &
        (~sequencer.begins_at[3] | (gold.taps_c3 == 32'd0)) &
        (~sequencer.begins_at[2] | (gold.taps_c2 == 32'd0)) &
        (~sequencer.begins_at[1] | (lane0_taps == 32'd0)) &
        (~record_begins | (~sequencer.valid_t & (lane1.own_current == 16'd0))) &
        (~not_continuing | ~sequencer.valid_t);

    // The core domain's reset is low over at least one rising core_clk edge
    // after power-up, and the weights are compared from that edge on.
    reg reset_edge = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            reset_edge <= 1'b1;

    always @* begin
        if (!reset_edge) begin
            assume (!rst_n);
        end else begin
`ifdef WEIGHTS
            assert (weights == mutant_weights);
`endif
            assert (held);
        end
    end

endmodule
