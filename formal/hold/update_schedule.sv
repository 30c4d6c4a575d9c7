// The weights harness driven by one fixed input sequence: core_clk every
// other solver step, a reset edge first, then a blank push and a word in
// every cycle, so that records run back to back. Every template sample and
// error is 1.0 and mu is 15, so each update moves a weight by 2 and none
// saturates within a record. hold_taps is 0 when the first record starts and
// 1 when the second one does.
module update_schedule #(
    parameter HOLD_FROM = 2000
);

    reg [12:0] tick = 13'd0;

    always @($global_clock)
        if (tick != 13'h1fff)
            tick <= tick + 13'd1;

    update_proof proof (
        .clk (tick[0]), .rst_n (tick >= 13'd3), .scan_en (1'b0), .step (1'b1),
        .next_step (1'b1), .next_word_push (1'b1), .next_word_mode (1'b0),
        .word_push (1'b1), .word_blank (1'b1), .word_mode (1'b0),
        .cfg_mu (4'd15), .cfg_kb (4'd15), .cfg_quiet_start (12'd0),
        .cfg_quiet_length (12'd0), .cfg_push_count (17'd16),
        .cfg_hold_taps (tick >= HOLD_FROM), .cfg_push_error (1'b0),
        .tmpl_write (1'b0), .tmpl_channel (1'b0), .tmpl_mode (1'b0),
        .tmpl_index (10'd0), .tmpl_data (16'd0),
        .readout_request (1'b0), .packet_dropped (1'b0), .readout_done (1'b0),
        .code (16'd0), .template_words ({4{16'h0100}}),
        .error0 (16'h0100), .error1 (16'h0100)
    );

endmodule
