// Template memory tmpl_b_1 and the cancellers of lanes 2 and 3 that read it,
// against a copy with the wrapper mutated, behind one record sequencer
module template_proof (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        next_step,
    input  wire        next_word_push,
    input  wire        next_word_blank,
    input  wire        next_word_mode,
    input  wire [15:0] next_codes,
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
    input  wire [31:0] mode0_data,
    input  wire [71:0] weights,
    input  wire [31:0] memory_word
);

    // Core domain reset
    // rst_n is the pin, low at power-up over at least one rising clk edge,
    // where the comparison starts, and free after it. The synchronizer gives
    // the core its reset as on the chip with test_mode low.
    wire core_rst_n;
    reg  started = 1'b0;

    reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_sync_n (core_rst_n)
    );

    always @(posedge clk)
        if (!rst_n)
            started <= 1'b1;

    always @*
        if (!started)
            assume (!rst_n);

    // Capture FIFO output register
    // The FIFO's reader takes every cycle, so the word and its step are the
    // announced ones a cycle later.
    reg        step;
    reg        word_push;
    reg        word_blank;
    reg        word_mode;
    reg [15:0] codes;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            step <= 1'b0;
            word_push <= 1'b0;
            word_blank <= 1'b0;
            word_mode <= 1'b0;
            codes <= 16'd0;
        end else begin
            step <= next_step;
            word_push <= next_word_push;
            word_blank <= next_word_blank;
            word_mode <= next_word_mode;
            codes <= next_codes;
        end
    end

    // Record sequencer
    wire [3:0]  template_read;
    wire [3:0]  template_write;
    wire [8:0]  template_address1;
    wire [31:0] template_write_data;
    wire [31:0] template_write_mask;
    wire        template_mode;
    wire        template_valid;
    wire        quiet;
    wire [3:0]  baseline_step;
    wire        canceller_active;

    record_sequencer u_sequencer (
        .clk (clk), .rst_n (core_rst_n), .scan_en (1'b0),
        .step (step), .next_step (next_step),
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
        .header_dropped (), .run_complete (), .error_flag (),
        .template_read (template_read), .template_write (template_write),
        .template_address0 (), .template_address1 (template_address1),
        .template_write_data (template_write_data), .template_write_mask (template_write_mask),
        .template_mode (template_mode), .template_valid (template_valid),
        .quiet (quiet), .baseline_step (baseline_step),
        .update (), .tap_step (), .average_read (), .read_word (), .average_write (),
        .average_first (), .write_word (),
        .canceller_active (canceller_active), .lms_active (), .averager_active ()
    );

    wire canceller_step = step & canceller_active;

    // Original
    wire [31:0] original_data;
    wire [15:0] original_own2;
    wire [15:0] original_own3;

    sram_template original (
        .clk (clk), .rst_n (core_rst_n), .scan_en (1'b0), .test_mode (1'b0),
        .read (template_read[3]), .write (template_write[3]), .address (template_address1),
        .write_data (template_write_data), .write_mask (template_write_mask),
        .read_data (original_data)
    );

    canceller #(.TAPS (2), .LANE (0)) original_lane2 (
        .clk (clk), .rst_n (core_rst_n), .scan_en (1'b0), .step (canceller_step),
        .sample_code (codes[7:0]),
        .template_word0 (mode0_data[15:0]), .template_word1 (original_data[15:0]),
        .template_mode (template_mode), .template_valid (template_valid),
        .partner_sample (original_own3), .quiet (quiet), .baseline_step (baseline_step),
        .weights (weights[35:0]), .own_sample (original_own2), .taps (), .error (), .error_next ()
    );

    canceller #(.TAPS (2), .LANE (1)) original_lane3 (
        .clk (clk), .rst_n (core_rst_n), .scan_en (1'b0), .step (canceller_step),
        .sample_code (codes[15:8]),
        .template_word0 (mode0_data[31:16]), .template_word1 (original_data[31:16]),
        .template_mode (template_mode), .template_valid (template_valid),
        .partner_sample (original_own2), .quiet (quiet), .baseline_step (baseline_step),
        .weights (weights[71:36]), .own_sample (original_own3), .taps (), .error (), .error_next ()
    );

    // Mutant
    wire [31:0] mutant_data;
    wire [15:0] mutant_own2;
    wire [15:0] mutant_own3;

    sram_template_mutant mutant (
        .clk (clk), .rst_n (core_rst_n), .scan_en (1'b0), .test_mode (1'b0),
        .read (template_read[3]), .write (template_write[3]), .address (template_address1),
        .write_data (template_write_data), .write_mask (template_write_mask),
        .read_data (mutant_data)
    );

    canceller #(.TAPS (2), .LANE (0)) mutant_lane2 (
        .clk (clk), .rst_n (core_rst_n), .scan_en (1'b0), .step (canceller_step),
        .sample_code (codes[7:0]),
        .template_word0 (mode0_data[15:0]), .template_word1 (mutant_data[15:0]),
        .template_mode (template_mode), .template_valid (template_valid),
        .partner_sample (mutant_own3), .quiet (quiet), .baseline_step (baseline_step),
        .weights (weights[35:0]), .own_sample (mutant_own2), .taps (), .error (), .error_next ()
    );

    canceller #(.TAPS (2), .LANE (1)) mutant_lane3 (
        .clk (clk), .rst_n (core_rst_n), .scan_en (1'b0), .step (canceller_step),
        .sample_code (codes[15:8]),
        .template_word0 (mode0_data[31:16]), .template_word1 (mutant_data[31:16]),
        .template_mode (template_mode), .template_valid (template_valid),
        .partner_sample (mutant_own2), .quiet (quiet), .baseline_step (baseline_step),
        .weights (weights[71:36]), .own_sample (mutant_own3), .taps (), .error (), .error_next ()
    );

    // Both macros return the same word for every read, as one macro would.
    // Their output registers and the read data registers keep their own
    // power-up values.
    assign original.u_macro.memory_word = memory_word;
    assign mutant.u_macro.memory_word = memory_word;

    // Template data leaves a canceller only through stage T's register. The
    // cover shows the wrappers apart again after both have loaded a read,
    // which takes a reset between a read and its load.
    reg loaded = 1'b0;

    always @(posedge clk)
        if (started && original.read_taken)
            loaded <= 1'b1;

    always @*
        if (started) begin
            assert (original_own2 == mutant_own2);
            assert (original_own3 == mutant_own3);
            cover (loaded && original_data != mutant_data);
        end

endmodule
