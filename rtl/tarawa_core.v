// Core of tarawa-abc: clock roots, resets, capture FIFO, host link, record
// sequencer, and per lane the canceller, LMS update and averager, with the
// template and bin memories. Lanes are numbered A0, A1, B0, B1.
module tarawa_core #(
    parameter TAPS = 2
) (
    input  wire        core_clk,
    input  wire        adc_clk,
    input  wire        host_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] adc_a,
    input  wire [15:0] adc_b,
    input  wire        adc_push,
    input  wire        adc_blank,
    input  wire        adc_mode,
    input  wire [3:0]  cmd_data,
    input  wire        cmd_frame,
    output wire        rd_clk,
    output wire        rd_valid,
    output wire [7:0]  rd_data,
    output wire        host_ready,
    output wire        host_error
);

    // Clock roots
    wire adc_root;
    wire host_root;

    clock_mux u_adc_clock_mux (
        .clk0   (adc_clk),
        .clk1   (core_clk),
        .select (test_mode),
        .clk    (adc_root)
    );

    clock_mux u_host_clock_mux (
        .clk0   (host_clk),
        .clk1   (core_clk),
        .select (test_mode),
        .clk    (host_root)
    );

    // Domain resets
    wire core_rst_n;
    wire adc_rst_n;
    wire host_rst_n;

    reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    reset_sync u_adc_reset (
        .clk        (adc_root),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (adc_rst_n)
    );

    reset_sync u_host_reset (
        .clk        (host_root),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (host_rst_n)
    );

    // Capture FIFO
    wire        step;
    wire [34:0] word;
    wire        next_step;
    wire [34:0] next_word;

    capture_fifo u_capture (
        .adc_clk    (adc_root),
        .adc_rst_n  (adc_rst_n),
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .adc_a      (adc_a),
        .adc_b      (adc_b),
        .adc_push   (adc_push),
        .adc_blank  (adc_blank),
        .adc_mode   (adc_mode),
        .word_valid (step),
        .word       (word),
        .next_valid (next_step),
        .next_word  (next_word)
    );

    // Host link
    wire [3:0]  cfg_mu;
    wire [3:0]  cfg_kb;
    wire [11:0] cfg_quiet_start;
    wire [11:0] cfg_quiet_length;
    wire [16:0] cfg_push_count;
    wire        cfg_hold_taps;
    wire        cfg_push_error;
    wire        tmpl_write;
    wire        tmpl_channel;
    wire        tmpl_mode;
    wire [9:0]  tmpl_index;
    wire [15:0] tmpl_data;
    wire        readout_request;
    wire        packet_dropped;
    wire        readout_start;
    wire [31:0] header_averaged;
    wire [31:0] header_held_off;
    wire [31:0] header_ignored;
    wire [31:0] header_dropped;
    wire        bin_read;
    wire        bin_channel;
    wire [11:0] bin_index;
    reg  [31:0] bin_data;
    reg         bin_data_valid;
    wire        readout_done;
    wire        run_complete;
    wire        error_flag;

    host_link u_host (
        .host_clk         (host_root),
        .host_rst_n       (host_rst_n),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .cmd_data         (cmd_data),
        .cmd_frame        (cmd_frame),
        .rd_clk           (rd_clk),
        .rd_valid         (rd_valid),
        .rd_data          (rd_data),
        .host_ready       (host_ready),
        .host_error       (host_error),
        .cfg_mu           (cfg_mu),
        .cfg_kb           (cfg_kb),
        .cfg_quiet_start  (cfg_quiet_start),
        .cfg_quiet_length (cfg_quiet_length),
        .cfg_push_count   (cfg_push_count),
        .cfg_hold_taps    (cfg_hold_taps),
        .cfg_push_error   (cfg_push_error),
        .tmpl_write       (tmpl_write),
        .tmpl_channel     (tmpl_channel),
        .tmpl_mode        (tmpl_mode),
        .tmpl_index       (tmpl_index),
        .tmpl_data        (tmpl_data),
        .readout_request  (readout_request),
        .packet_dropped   (packet_dropped),
        .readout_start    (readout_start),
        .header_averaged  (header_averaged),
        .header_held_off  (header_held_off),
        .header_ignored   (header_ignored),
        .header_dropped   (header_dropped),
        .bin_read         (bin_read),
        .bin_channel      (bin_channel),
        .bin_index        (bin_index),
        .bin_data         (bin_data),
        .bin_data_valid   (bin_data_valid),
        .readout_done     (readout_done),
        .run_complete     (run_complete),
        .error_flag       (error_flag)
    );

    // Record sequencer
    wire [3:0]  template_read;
    wire [3:0]  template_write;
    wire [8:0]  template_address0;
    wire [8:0]  template_address1;
    wire [31:0] template_write_data;
    wire [31:0] template_write_mask;
    wire        template_mode;
    wire        template_valid;
    wire        quiet;
    wire [3:0]  baseline_step;
    wire        update;
    wire [3:0]  tap_step;
    wire        average_read;
    wire [10:0] read_word;
    wire        average_write;
    wire        average_first;
    wire [10:0] write_word;
    wire        canceller_active;
    wire        lms_active;
    wire        averager_active;

    record_sequencer u_sequencer (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .step                (step),
        .next_step           (next_step),
        .next_word_push      (next_word[32]),
        .next_word_mode      (next_word[34]),
        .word_push           (word[32]),
        .word_blank          (word[33]),
        .word_mode           (word[34]),
        .cfg_mu              (cfg_mu),
        .cfg_kb              (cfg_kb),
        .cfg_quiet_start     (cfg_quiet_start),
        .cfg_quiet_length    (cfg_quiet_length),
        .cfg_push_count      (cfg_push_count),
        .cfg_hold_taps       (cfg_hold_taps),
        .cfg_push_error      (cfg_push_error),
        .tmpl_write          (tmpl_write),
        .tmpl_channel        (tmpl_channel),
        .tmpl_mode           (tmpl_mode),
        .tmpl_index          (tmpl_index),
        .tmpl_data           (tmpl_data),
        .readout_request     (readout_request),
        .packet_dropped      (packet_dropped),
        .readout_done        (readout_done),
        .readout_start       (readout_start),
        .header_averaged     (header_averaged),
        .header_held_off     (header_held_off),
        .header_ignored      (header_ignored),
        .header_dropped      (header_dropped),
        .run_complete        (run_complete),
        .error_flag          (error_flag),
        .template_read       (template_read),
        .template_write      (template_write),
        .template_address0   (template_address0),
        .template_address1   (template_address1),
        .template_write_data (template_write_data),
        .template_write_mask (template_write_mask),
        .template_mode       (template_mode),
        .template_valid      (template_valid),
        .quiet               (quiet),
        .baseline_step       (baseline_step),
        .update              (update),
        .tap_step            (tap_step),
        .average_read        (average_read),
        .read_word           (read_word),
        .average_write       (average_write),
        .average_first       (average_first),
        .write_word          (write_word),
        .canceller_active    (canceller_active),
        .lms_active          (lms_active),
        .averager_active     (averager_active)
    );

    // Template memories
    wire [31:0] template_a0;
    wire [31:0] template_a1;
    wire [31:0] template_b0;
    wire [31:0] template_b1;

    sram_template tmpl_a_0 (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .read       (template_read[0]),
        .write      (template_write[0]),
        .address    (template_address0),
        .write_data (template_write_data),
        .write_mask (template_write_mask),
        .read_data  (template_a0)
    );

    sram_template tmpl_a_1 (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .read       (template_read[1]),
        .write      (template_write[1]),
        .address    (template_address1),
        .write_data (template_write_data),
        .write_mask (template_write_mask),
        .read_data  (template_a1)
    );

    sram_template tmpl_b_0 (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .read       (template_read[2]),
        .write      (template_write[2]),
        .address    (template_address0),
        .write_data (template_write_data),
        .write_mask (template_write_mask),
        .read_data  (template_b0)
    );

    sram_template tmpl_b_1 (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .read       (template_read[3]),
        .write      (template_write[3]),
        .address    (template_address1),
        .write_data (template_write_data),
        .write_mask (template_write_mask),
        .read_data  (template_b1)
    );

    // Lanes
    // Each canceller takes its half of the template word: lane 0 holds the
    // even sample t[2k] in bits 15:0, lane 1 the odd sample in bits 31:16.
    wire [63:0]        template_words0 = {template_b0, template_a0};
    wire [63:0]        template_words1 = {template_b1, template_a1};
    wire [63:0]        own_samples;
    wire [63:0]        errors;
    wire [63:0]        errors_next;
    wire [4*TAPS*18-1:0] weights;
    wire [4*TAPS*16-1:0] taps;
    wire [3:0]         bins_read;
    wire [3:0]         bins_write;
    wire [39:0]        bins_address;
    wire [255:0]       bins_write_data;
    wire [255:0]       bins_read_data;

    // A readout request for the first bin of a word reads that word in both
    // lanes of its channel. The next three bins come from the same words.
    wire               readout_word_read = bin_read & (bin_index[1:0] == 2'd0);
    wire [3:0]         readout_lanes = {{2{readout_word_read & bin_channel}}, {2{readout_word_read & ~bin_channel}}};

    // Each unit of a lane takes only the steps of the words that it works on,
    // and holds its registers on gated clocks in the others.
    wire canceller_step = step & canceller_active;
    wire lms_step = step & lms_active;
    wire averager_step = step & averager_active;
    wire averager_next_step = next_step & averager_active;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
            canceller #(
                .TAPS (TAPS),
                .LANE (lane % 2)
            ) u_canceller (
                .clk            (core_clk),
                .rst_n          (core_rst_n),
                .scan_en        (scan_en),
                .step           (canceller_step),
                .sample_code    (word[lane*8 +: 8]),
                .template_word0 (template_words0[lane*16 +: 16]),
                .template_word1 (template_words1[lane*16 +: 16]),
                .template_mode  (template_mode),
                .template_valid (template_valid),
                .partner_sample (own_samples[(lane ^ 1)*16 +: 16]),
                .quiet          (quiet),
                .baseline_step  (baseline_step),
                .weights        (weights[lane*TAPS*18 +: TAPS*18]),
                .own_sample     (own_samples[lane*16 +: 16]),
                .taps           (taps[lane*TAPS*16 +: TAPS*16]),
                .error          (errors[lane*16 +: 16]),
                .error_next     (errors_next[lane*16 +: 16])
            );

            lms_update #(
                .TAPS (TAPS)
            ) u_lms (
                .clk        (core_clk),
                .rst_n      (core_rst_n),
                .scan_en    (scan_en),
                .step       (lms_step),
                .taps       (taps[lane*TAPS*16 +: TAPS*16]),
                .error_next (errors_next[lane*16 +: 16]),
                .update     (update),
                .tap_step   (tap_step),
                .weights    (weights[lane*TAPS*18 +: TAPS*18])
            );

            averager_lane u_averager (
                .clk             (core_clk),
                .rst_n           (core_rst_n),
                .scan_en         (scan_en),
                .step            (averager_step),
                .next_step       (averager_next_step),
                .error           (errors[lane*16 +: 16]),
                .average_read    (average_read),
                .read_word       (read_word),
                .average_write   (average_write),
                .average_first   (average_first),
                .write_word      (write_word),
                .readout_read    (readout_lanes[lane]),
                .readout_word    (bin_index[11:2]),
                .bins_read       (bins_read[lane]),
                .bins_write      (bins_write[lane]),
                .bins_address    (bins_address[lane*10 +: 10]),
                .bins_write_data (bins_write_data[lane*64 +: 64]),
                .bins_read_data  (bins_read_data[lane*64 +: 64])
            );
        end
    endgenerate

    // Bin memories, one a lane
    sram_bins bins_a0 (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .read       (bins_read[0]),
        .write      (bins_write[0]),
        .address    (bins_address[9:0]),
        .write_data (bins_write_data[63:0]),
        .read_data  (bins_read_data[63:0])
    );

    sram_bins bins_a1 (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .read       (bins_read[1]),
        .write      (bins_write[1]),
        .address    (bins_address[19:10]),
        .write_data (bins_write_data[127:64]),
        .read_data  (bins_read_data[127:64])
    );

    sram_bins bins_b0 (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .read       (bins_read[2]),
        .write      (bins_write[2]),
        .address    (bins_address[29:20]),
        .write_data (bins_write_data[191:128]),
        .read_data  (bins_read_data[191:128])
    );

    sram_bins bins_b1 (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .read       (bins_read[3]),
        .write      (bins_write[3]),
        .address    (bins_address[39:30]),
        .write_data (bins_write_data[255:192]),
        .read_data  (bins_read_data[255:192])
    );

    // Bin readout
    // A bin reaches bin_data four cycles after bin_read: the lanes' port
    // registers, the macro, its read data register, and this one. A bin that
    // starts no read takes the word that the first bin of its word read,
    // which no access replaces during a readout. Each bin is picked by its
    // lane and half, {bin_channel, bin_index[0], bin_index[1]}.
    reg [2:0] readout_select1;
    reg [2:0] readout_select2;
    reg [2:0] readout_select3;
    reg [2:0] readout_pending;
    wire      bin_data_clk;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            readout_select1 <= 3'd0;
            readout_select2 <= 3'd0;
            readout_select3 <= 3'd0;
            readout_pending <= 3'd0;
            bin_data_valid <= 1'b0;
        end else begin
            readout_select1 <= {bin_channel, bin_index[0], bin_index[1]};
            readout_select2 <= readout_select1;
            readout_select3 <= readout_select2;
            readout_pending <= {readout_pending[1:0], bin_read};
            bin_data_valid <= readout_pending[2];
        end
    end

    // The gate also opens in reset, so that a clock edge clears the register
    // even where the reset net has no falling edge.
    clock_gate u_bin_data_gate (
        .clk         (core_clk),
        .enable      (readout_pending[2] | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (bin_data_clk)
    );

    always @(posedge bin_data_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            bin_data <= 32'd0;
        else
            bin_data <= bins_read_data[readout_select3*32 +: 32];
    end

endmodule
