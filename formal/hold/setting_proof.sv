// The host link and the record sequencer, wired as in the core, against the
// rule for hold_taps: a record takes the value set by HOLD packets that left
// the command FIFO before the cycle in which it starts.
module setting_proof (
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
    wire        sequencer_hold_taps;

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
        .cfg_hold_taps (sequencer_hold_taps), .cfg_push_error (cfg_push_error),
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

    // HOLD packets leaving the command FIFO, and record starts
    wire hold_leaving = u_host.command_valid & (u_host.command_kind == 3'd6);
    wire hold_value = u_host.command_fields[0];
    wire record_starts = sequencer.starts;

    // Control variants of the setting's path into the sequencer
`ifdef NEXT_VALUE
    assign sequencer_hold_taps = hold_leaving ? hold_value : cfg_hold_taps;
`elsif LATE_VALUE
    reg hold_taps_late;

    always @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n)
            hold_taps_late <= 1'b0;
        else
            hold_taps_late <= cfg_hold_taps;

    assign sequencer_hold_taps = hold_taps_late;
`else
    assign sequencer_hold_taps = cfg_hold_taps;
`endif

    // The rule
    // setting is hold_taps as set by the HOLD packets that left the FIFO in
    // earlier cycles. A record takes it as it stands in its start cycle, and
    // every word of a blank record enters the update pipeline with the
    // record's own value.
    reg setting;
    reg record_setting;
    reg flag_expected;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            setting <= 1'b0;
            record_setting <= 1'b0;
            flag_expected <= 1'b0;
        end else begin
            if (hold_leaving)
                setting <= hold_value;
            if (record_starts)
                record_setting <= setting;
            if (step)
                flag_expected <= sequencer.in_record & sequencer.record_blank & ~record_setting;
        end
    end

    // Each domain's reset is low over at least one rising edge of its own
    // clock after power-up. Test mode and scan shift are left out.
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
        if (core_reset_edge) begin
            assert (sequencer.record_hold == record_setting);
            assert (sequencer.update_at[1] == flag_expected);
            assert (cfg_hold_taps == setting);
        end
    end

    // A HOLD with a new value in a record's start cycle, and a record that
    // takes a value set before it started
    always @* begin
        if (core_reset_edge) begin
            cover (record_starts & hold_leaving & (hold_value != setting));
            cover (record_starts & (setting != record_setting));
        end
    end

endmodule
