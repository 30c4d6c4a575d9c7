// Lanes 0 and 1 of channel A's canceller of release 3.0 and of release 3.1,
// each pair behind its own sequencer and its own template memory wrappers,
// on the same inputs. The template macros of both modes read one abstract
// memory in both releases.
module canceller_proof (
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
    input  wire [15:0] codes,
    input  wire [71:0] weights,
    input  wire [31:0] fresh_previous0,
    input  wire [31:0] fresh_previous1,
    input  wire [31:0] fresh_current0,
    input  wire [31:0] fresh_current1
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

    // Inputs from the rest of the core
    // The sample codes come with each word from the capture FIFO. The
    // weights are the same in both releases at every edge, which the LMS
    // update proof shows, and are otherwise free.

    // The core's qualified step of release 3.1, as tarawa_core makes it
    wire canceller_step = step & sequencers.current.canceller_active;

    // Release 3.0
    wire [31:0] previous_template0;
    wire [31:0] previous_template1;
    wire [15:0] previous_own0;
    wire [15:0] previous_own1;
    wire [31:0] previous_taps0;
    wire [31:0] previous_taps1;
    wire [15:0] previous_error0;
    wire [15:0] previous_error1;
    wire [15:0] previous_error_next0;
    wire [15:0] previous_error_next1;

    sram_template_r30 previous_mode0 (
        .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
        .read (sequencers.previous.template_read[0]), .write (sequencers.previous.template_write[0]),
        .address (sequencers.previous.template_address0),
        .write_data (sequencers.previous.template_write_data),
        .write_mask (sequencers.previous.template_write_mask), .read_data (previous_template0)
    );

    sram_template_r30 previous_mode1 (
        .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
        .read (sequencers.previous.template_read[1]), .write (sequencers.previous.template_write[1]),
        .address (sequencers.previous.template_address1),
        .write_data (sequencers.previous.template_write_data),
        .write_mask (sequencers.previous.template_write_mask), .read_data (previous_template1)
    );

    canceller_r30 #(.TAPS (2), .LANE (0)) previous_lane0 (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .step (step), .sample_code (codes[7:0]),
        .template_word0 (previous_template0[15:0]), .template_word1 (previous_template1[15:0]),
        .template_mode (sequencers.previous.template_mode),
        .template_valid (sequencers.previous.template_valid),
        .partner_sample (previous_own1), .quiet (sequencers.previous.quiet),
        .baseline_step (sequencers.previous.baseline_step), .weights (weights[35:0]),
        .own_sample (previous_own0), .taps (previous_taps0), .error (previous_error0),
        .error_next (previous_error_next0)
    );

    canceller_r30 #(.TAPS (2), .LANE (1)) previous_lane1 (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .step (step), .sample_code (codes[15:8]),
        .template_word0 (previous_template0[31:16]), .template_word1 (previous_template1[31:16]),
        .template_mode (sequencers.previous.template_mode),
        .template_valid (sequencers.previous.template_valid),
        .partner_sample (previous_own0), .quiet (sequencers.previous.quiet),
        .baseline_step (sequencers.previous.baseline_step), .weights (weights[71:36]),
        .own_sample (previous_own1), .taps (previous_taps1), .error (previous_error1),
        .error_next (previous_error_next1)
    );

    // Release 3.1
    wire [31:0] current_template0;
    wire [31:0] current_template1;
    wire [15:0] current_own0;
    wire [15:0] current_own1;
    wire [31:0] current_taps0;
    wire [31:0] current_taps1;
    wire [15:0] current_error0;
    wire [15:0] current_error1;
    wire [15:0] current_error_next0;
    wire [15:0] current_error_next1;

    sram_template current_mode0 (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .test_mode (1'b0),
        .read (sequencers.current.template_read[0]), .write (sequencers.current.template_write[0]),
        .address (sequencers.current.template_address0),
        .write_data (sequencers.current.template_write_data),
        .write_mask (sequencers.current.template_write_mask), .read_data (current_template0)
    );

    sram_template current_mode1 (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .test_mode (1'b0),
        .read (sequencers.current.template_read[1]), .write (sequencers.current.template_write[1]),
        .address (sequencers.current.template_address1),
        .write_data (sequencers.current.template_write_data),
        .write_mask (sequencers.current.template_write_mask), .read_data (current_template1)
    );

    canceller #(.TAPS (2), .LANE (0)) current_lane0 (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .step (canceller_step),
        .sample_code (codes[7:0]),
        .template_word0 (current_template0[15:0]), .template_word1 (current_template1[15:0]),
        .template_mode (sequencers.current.template_mode),
        .template_valid (sequencers.current.template_valid),
        .partner_sample (current_own1), .quiet (sequencers.current.quiet),
        .baseline_step (sequencers.current.baseline_step), .weights (weights[35:0]),
        .own_sample (current_own0), .taps (current_taps0), .error (current_error0),
        .error_next (current_error_next0)
    );

    canceller #(.TAPS (2), .LANE (1)) current_lane1 (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .step (canceller_step),
        .sample_code (codes[15:8]),
        .template_word0 (current_template0[31:16]), .template_word1 (current_template1[31:16]),
        .template_mode (sequencers.current.template_mode),
        .template_valid (sequencers.current.template_valid),
        .partner_sample (current_own0), .quiet (sequencers.current.quiet),
        .baseline_step (sequencers.current.baseline_step), .weights (weights[71:36]),
        .own_sample (current_own1), .taps (current_taps1), .error (current_error1),
        .error_next (current_error_next1)
    );

    // Template memories
    // Both sequencers give the same controls, which the sequencer
    // statements prove, so both releases read one memory.
    wire [31:0] previous_dout0;
    wire [31:0] previous_dout1;
    wire [31:0] current_dout0;
    wire [31:0] current_dout1;

    macro_pair #(.ADDRESS_WIDTH (9)) mode0 (
        .clk (clk),
        .previous_read (previous_mode0.u_macro.A_MEN & previous_mode0.u_macro.A_REN),
        .previous_read_address (previous_mode0.u_macro.A_ADDR),
        .previous_write (previous_mode0.u_macro.A_MEN & previous_mode0.u_macro.A_WEN),
        .previous_write_address (previous_mode0.u_macro.A_ADDR),
        .current_read (current_mode0.u_macro.A_MEN & current_mode0.u_macro.A_REN),
        .current_read_address (current_mode0.u_macro.A_ADDR),
        .current_write (current_mode0.u_macro.A_MEN & current_mode0.u_macro.A_WEN),
        .current_write_address (current_mode0.u_macro.A_ADDR),
        .previous_fresh (fresh_previous0), .current_fresh (fresh_current0),
        .previous_dout (previous_dout0), .current_dout (current_dout0)
    );

    macro_pair #(.ADDRESS_WIDTH (9)) mode1 (
        .clk (clk),
        .previous_read (previous_mode1.u_macro.A_MEN & previous_mode1.u_macro.A_REN),
        .previous_read_address (previous_mode1.u_macro.A_ADDR),
        .previous_write (previous_mode1.u_macro.A_MEN & previous_mode1.u_macro.A_WEN),
        .previous_write_address (previous_mode1.u_macro.A_ADDR),
        .current_read (current_mode1.u_macro.A_MEN & current_mode1.u_macro.A_REN),
        .current_read_address (current_mode1.u_macro.A_ADDR),
        .current_write (current_mode1.u_macro.A_MEN & current_mode1.u_macro.A_WEN),
        .current_write_address (current_mode1.u_macro.A_ADDR),
        .previous_fresh (fresh_previous1), .current_fresh (fresh_current1),
        .previous_dout (previous_dout1), .current_dout (current_dout1)
    );

    assign previous_mode0.u_macro.dout = previous_dout0;
    assign previous_mode1.u_macro.dout = previous_dout1;
    assign current_mode0.u_macro.dout = current_dout0;
    assign current_mode1.u_macro.dout = current_dout1;

    // Products
    // Each product is a function of its weight and tap alone. The script
    // cuts release 3.1's products, and they equal release 3.0's wherever
    // the taps do.
    always @*
        if (current_taps0 == previous_taps0)
            assume (current_lane0.products_next == previous_lane0.products_next);

    always @*
        if (current_taps1 == previous_taps1)
            assume (current_lane1.products_next == previous_lane1.products_next);

    // Record words down the pipeline
    // Position 0 holds the last word taken from the capture FIFO, as the
    // sequencer counts, and each step moves every word one position on.
    wire [6:0] record_at = sequencers.in_at;

    // Invariants
    // Stage T gives a record's template only for its words 0 to 511, so a
    // tap is zero unless its word reads the template, and so is a product
    // unless one of its taps' words does.
    wire [10:0] word_at [1:4];

    assign word_at[1] = sequencers.previous.word_t;
    assign word_at[2] = sequencers.previous.word_c1;
    assign word_at[3] = sequencers.previous.word_c2;
    assign word_at[4] = sequencers.previous.word_c3;

    wire [4:1] template_at = record_at[4:1] &
        {word_at[4] < 11'd512, word_at[3] < 11'd512, word_at[2] < 11'd512, word_at[1] < 11'd512};
    wire taps_zero = (sequencers.previous.valid_t == template_at[1]) &
        (template_at[2] | ((previous_own0 == 16'd0) & (previous_own1 == 16'd0) &
                           (current_own0 == 16'd0) & (current_own1 == 16'd0))) &
        (template_at[3] | ((previous_taps0[31:16] == 16'd0) & (current_taps0[31:16] == 16'd0))) &
        (template_at[3] | template_at[4] |
         ((previous_lane0.products == 68'd0) & (previous_lane1.products == 68'd0)));

    // Both template macros read in the same cycles in both releases, so
    // their outputs agree. Release 3.1's read data registers load only
    // after a read, and agree from its first read after a reset on.
    // Stage T's capture holds the data of the word at position 1 in a
    // bubble after its step's next cycle, and the read data registers show
    // it in that cycle.
    reg       step_last;
    reg       canceller_step_last;
    reg [1:0] taken;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_last <= 1'b0;
            canceller_step_last <= 1'b0;
            taken <= 2'b00;
        end else begin
            step_last <= step;
            canceller_step_last <= canceller_step;
            taken <= taken | {current_mode1.read_taken, current_mode0.read_taken};
        end
    end

    wire template_mode = sequencers.previous.template_mode;
    wire macros_agree = (previous_dout0 == current_dout0) & (previous_dout1 == current_dout1) &
        (~taken[0] | (previous_mode0.read_data_q == current_mode0.read_data_q)) &
        (~taken[1] | (previous_mode1.read_data_q == current_mode1.read_data_q));
    wire steps_follow =
        (previous_lane0.step_last == step_last) & (previous_lane1.step_last == step_last) &
        (current_lane0.step_last == canceller_step_last) & (current_lane1.step_last == canceller_step_last);
    wire capture_holds = ~sequencers.previous.valid_t |
        (step_last ? (taken[template_mode] & sequencers.current.canceller_active)
                   : ((previous_lane0.template_capture == current_lane0.template_capture) &
                      (previous_lane1.template_capture == current_lane1.template_capture)));

    // Both releases power up with the same words in the macros' outputs and
    // the read data registers, and the same macro controls, which take no
    // reset before the first edge.
    reg power_up = 1'b1;

    always @(posedge clk)
        power_up <= 1'b0;

    always @*
        if (power_up)
            assume ((previous_dout0 == current_dout0) & (previous_dout1 == current_dout1) &
                    (previous_mode0.read_data_q == current_mode0.read_data_q) &
                    (previous_mode1.read_data_q == current_mode1.read_data_q) &
                    (previous_mode0.read_q == current_mode0.read_q) &
                    (previous_mode1.read_q == current_mode1.read_q) &
                    (previous_mode0.write_q == current_mode0.write_q) &
                    (previous_mode1.write_q == current_mode1.write_q) &
                    (previous_mode0.address_q == current_mode0.address_q) &
                    (previous_mode1.address_q == current_mode1.address_q));

`ifndef CONTROL
    always @*
        if (started) begin
            assert (taps_zero);
            assert (macros_agree);
            assert (steps_follow);
            assert (capture_holds);
        end
`endif

    // Statements
    // The template samples and the products are the same in every cycle.
    // The codes, the residual and the error of a record word are the same
    // in every position that the word holds, and so are the baselines.
    wire taps_equal = (previous_own0 == current_own0) & (previous_own1 == current_own1) &
        (previous_taps0 == current_taps0) & (previous_taps1 == current_taps1);
    wire products_equal = (previous_lane0.products == current_lane0.products) &
        (previous_lane1.products == current_lane1.products);
    wire baselines_equal = (previous_lane0.baseline == current_lane0.baseline) &
        (previous_lane1.baseline == current_lane1.baseline);
    wire codes_equal =
        (~record_at[0] | ((previous_lane0.code_read == current_lane0.code_read) &
                                           (previous_lane1.code_read == current_lane1.code_read))) &
        (~record_at[1] | ((previous_lane0.code_t == current_lane0.code_t) &
                          (previous_lane1.code_t == current_lane1.code_t))) &
        (~record_at[2] | ((previous_lane0.code_c1 == current_lane0.code_c1) &
                          (previous_lane1.code_c1 == current_lane1.code_c1))) &
        (~record_at[3] | ((previous_lane0.code_c2 == current_lane0.code_c2) &
                          (previous_lane1.code_c2 == current_lane1.code_c2)));
    wire residuals_equal = ~record_at[4] |
        ((previous_lane0.residual == current_lane0.residual) &
         (previous_lane1.residual == current_lane1.residual) &
         (previous_lane0.baseline_step_c3 == current_lane0.baseline_step_c3) &
         (previous_lane1.baseline_step_c3 == current_lane1.baseline_step_c3) &
         (previous_error_next0 == current_error_next0) &
         (previous_error_next1 == current_error_next1));
    wire errors_equal = ~record_at[5] |
        ((previous_error0 == current_error0) & (previous_error1 == current_error1));

    always @*
        if (started) begin
            assert (taps_equal);
            assert (products_equal);
            assert (baselines_equal);
            assert (codes_equal);
            assert (residuals_equal);
            assert (errors_equal);
        end

endmodule
