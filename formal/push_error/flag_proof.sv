// The host link and the record sequencer of release 2.1, wired as in the
// core, against the timing of push_error and of the error flag's clear.
module flag_proof (
    input  wire        host_clk,
    input  wire        host_rst_n,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  cmd_data,
    input  wire        cmd_frame,
    input  wire        step,
    input  wire        next_step,
    input  wire        next_word_push,
    input  wire        next_word_mode,
    input  wire        word_push,
    input  wire        word_blank,
    input  wire        word_mode,
    input  wire [31:0] bin_data,
    input  wire        bin_data_valid
);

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
    wire        readout_done;
    wire        run_complete;
    wire        error_flag;

    host_link u_host (
        .host_clk (host_clk), .host_rst_n (host_rst_n),
        .core_clk (core_clk), .core_rst_n (core_rst_n),
        .scan_en (scan_en), .test_mode (test_mode),
        .cmd_data (cmd_data), .cmd_frame (cmd_frame),
        .rd_clk (), .rd_valid (), .rd_data (), .host_ready (), .host_error (),
        .cfg_mu (cfg_mu), .cfg_kb (cfg_kb), .cfg_quiet_start (cfg_quiet_start),
        .cfg_quiet_length (cfg_quiet_length), .cfg_push_count (cfg_push_count),
        .cfg_hold_taps (cfg_hold_taps), .cfg_push_error (cfg_push_error),
        .tmpl_write (tmpl_write), .tmpl_channel (tmpl_channel), .tmpl_mode (tmpl_mode),
        .tmpl_index (tmpl_index), .tmpl_data (tmpl_data),
        .readout_request (readout_request), .packet_dropped (packet_dropped),
        .readout_start (readout_start),
        .header_averaged (header_averaged), .header_held_off (header_held_off),
        .header_ignored (header_ignored), .header_dropped (header_dropped),
        .bin_read (), .bin_channel (), .bin_index (),
        .bin_data (bin_data), .bin_data_valid (bin_data_valid),
        .readout_done (readout_done), .run_complete (run_complete), .error_flag (error_flag)
    );

    record_sequencer sequencer (
        .clk (core_clk), .rst_n (core_rst_n), .scan_en (scan_en), .step (step),
        .next_step (next_step), .next_word_push (next_word_push), .next_word_mode (next_word_mode),
        .word_push (word_push), .word_blank (word_blank), .word_mode (word_mode),
        .cfg_mu (cfg_mu), .cfg_kb (cfg_kb), .cfg_quiet_start (cfg_quiet_start),
        .cfg_quiet_length (cfg_quiet_length), .cfg_push_count (cfg_push_count),
        .cfg_hold_taps (cfg_hold_taps), .cfg_push_error (cfg_push_error),
        .tmpl_write (tmpl_write), .tmpl_channel (tmpl_channel), .tmpl_mode (tmpl_mode),
        .tmpl_index (tmpl_index), .tmpl_data (tmpl_data),
        .readout_request (readout_request), .packet_dropped (packet_dropped),
        .readout_done (readout_done),
        .readout_start (readout_start), .header_averaged (header_averaged),
        .header_held_off (header_held_off), .header_ignored (header_ignored),
        .header_dropped (header_dropped), .run_complete (run_complete),
        .error_flag (error_flag), .template_read (),
        .template_write (), .template_address0 (), .template_address1 (),
        .template_write_data (), .template_write_mask (),
        .template_mode (), .template_valid (), .quiet (),
        .baseline_step (), .update (), .tap_step (),
        .average_read (), .read_word (), .average_write (), .average_first (), .write_word ()
    );

    // Events of one core cycle
    wire hold_leaving = u_host.command_valid & (u_host.command_kind == 3'd6);
    wire hold_value = u_host.command_fields[1];
    wire push_ignored = sequencer.ignored;
    wire dropped = |sequencer.drop_events;

    // The rules
    // setting is push_error as set by the HOLD packets that left the FIFO in
    // earlier cycles, and a push follows setting_now, which takes in a HOLD
    // leaving in the push's own cycle. A cause in cycle c (a push ignored
    // under push_error = 1, or a drop) raises the flag from cycle c + 2, and
    // only a cycle with readout_start high clears it.
    reg       setting;
    reg       raised;
    reg [2:1] cause_at;
    reg       flag_kept;

    wire setting_now = hold_leaving ? hold_value : setting;
    wire push_raises = push_ignored & setting_now;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            setting <= 1'b0;
            raised <= 1'b0;
            cause_at <= 2'd0;
            flag_kept <= 1'b0;
        end else begin
            setting <= setting_now;
            raised <= push_raises;
            cause_at <= {cause_at[1], push_raises | dropped};
            flag_kept <= error_flag & ~readout_start;
        end
    end

    // Each domain's reset is low over at least one rising edge of its own
    // clock after power-up, because a register that never saw its reset
    // starts from any value. Test mode and scan shift are left out, because
    // scan shift replaces every flip-flop's data.
    reg core_reset_edge = 1'b0;
    reg host_reset_edge = 1'b0;

    always @(posedge core_clk)
        if (!core_rst_n)
            core_reset_edge <= 1'b1;

    always @(posedge host_clk)
        if (!host_rst_n)
            host_reset_edge <= 1'b1;

    always @* begin
        assume (!scan_en);
        assume (!test_mode);
        if (!core_reset_edge)
            assume (!core_rst_n);
        if (!host_reset_edge)
            assume (!host_rst_n);
    end

    // Statements
    always @* begin
        if (core_reset_edge) begin
            cause_sets_flag: assert (!cause_at[2] || error_flag);
            flag_held_until_start: assert (!flag_kept || error_flag);
            flag_has_cause: assert (!error_flag || flag_kept || cause_at[2]);
        end
    end

    // Lemmas for the induction. The controls run without them, so that only
    // the statements above can catch a variant.
`ifndef CONTROL
    always @* begin
        if (core_reset_edge) begin
            setting_held: assert (cfg_push_error == setting);
            cause_pending: assert (cause_at[1] == ((sequencer.ignored_event & cfg_push_error)
                                                   | (|sequencer.dropped_events)));
        end
    end
`endif

    // Scenarios
    always @* begin
        if (core_reset_edge) begin
            hold_with_push: cover (hold_leaving & push_ignored & (hold_value != setting));
            push_at_start: cover (push_raises & readout_start);
            push_before_start: cover (raised & readout_start);
            push_while_pending: cover (push_raises & (sequencer.run_state == sequencer.DRAIN));
        end
    end

endmodule
