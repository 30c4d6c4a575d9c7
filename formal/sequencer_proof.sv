// Record sequencer against a mutated copy. The miter compares every output
// pin and every register that both copies hold under the same name, which
// makes the property inductive.
module sequencer_proof (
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
    input  wire        readout_done
);

    wire differ;

    sequencer_miter miter (
        .in_clk              (clk),
        .in_rst_n            (rst_n),
        .in_scan_en          (scan_en),
        .in_step             (step),
        .in_next_step        (next_step),
        .in_next_word_push   (next_word_push),
        .in_next_word_mode   (next_word_mode),
        .in_word_push        (word_push),
        .in_word_blank       (word_blank),
        .in_word_mode        (word_mode),
        .in_cfg_mu           (cfg_mu),
        .in_cfg_kb           (cfg_kb),
        .in_cfg_quiet_start  (cfg_quiet_start),
        .in_cfg_quiet_length (cfg_quiet_length),
        .in_cfg_push_count   (cfg_push_count),
        .in_cfg_hold_taps    (cfg_hold_taps),
        .in_cfg_push_error   (cfg_push_error),
        .in_tmpl_write       (tmpl_write),
        .in_tmpl_channel     (tmpl_channel),
        .in_tmpl_mode        (tmpl_mode),
        .in_tmpl_index       (tmpl_index),
        .in_tmpl_data        (tmpl_data),
        .in_readout_request  (readout_request),
        .in_packet_dropped   (packet_dropped),
        .in_readout_done     (readout_done),
        .trigger             (differ)
    );

    // The core domain's reset is low over at least one rising core_clk edge
    // after power-up. The synchronous clears of the template holding
    // register need that edge, so the comparison starts there.
    reg reset_edge = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            reset_edge <= 1'b1;

    always @* begin
        if (!reset_edge)
            assume (!rst_n);
        else
            assert (!differ);
    end

endmodule
