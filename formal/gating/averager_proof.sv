// Lane 0's averager of release 3.0 and of release 3.1, each behind its own
// sequencer and its own pair of bin memory wrappers, on the same inputs. The
// macros of the lane's halves read one abstract memory in both releases.
module averager_proof (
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
    input  wire        bin_read,
    input  wire        bin_channel,
    input  wire [11:0] bin_index,
    input  wire [15:0] error,
    input  wire [15:0] error_other,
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
    // The canceller's error reaches release 3.1 as in release 3.0 for every
    // word that the averager writes, and is free otherwise, which is what
    // the canceller proof shows. The readout reads lane 0 as the core
    // selects it.
    wire [15:0] error_current = sequencers.previous.averaged_at[5] ? error : error_other;
    wire        readout_read = bin_read & ~bin_channel & ~bin_index[0];

    // The core's qualified steps of release 3.1, as tarawa_core makes them
    wire averager_step = step & sequencers.current.averager_active;
    wire averager_next_step = next_step & sequencers.current.averager_active;

    // Release 3.0
    wire [31:0] previous_readout_data;
    wire [1:0]  previous_bins_read;
    wire [9:0]  previous_bins_read_address;
    wire [1:0]  previous_bins_write;
    wire [9:0]  previous_bins_write_address;
    wire [31:0] previous_bins_write_data;
    wire [31:0] previous_read_data0;
    wire [31:0] previous_read_data1;

    averager_lane_r30 previous (
        .clk                (clk),
        .rst_n              (rst_n),
        .step               (step),
        .next_step          (next_step),
        .error              (error),
        .average_read       (sequencers.previous.average_read),
        .read_word          (sequencers.previous.read_word),
        .average_write      (sequencers.previous.average_write),
        .average_first      (sequencers.previous.average_first),
        .write_word         (sequencers.previous.write_word),
        .readout_read       (readout_read),
        .readout_word       (bin_index[11:1]),
        .readout_data       (previous_readout_data),
        .bins_read          (previous_bins_read),
        .bins_read_address  (previous_bins_read_address),
        .bins_write         (previous_bins_write),
        .bins_write_address (previous_bins_write_address),
        .bins_write_data    (previous_bins_write_data),
        .bins_read_data0    (previous_read_data0),
        .bins_read_data1    (previous_read_data1)
    );

    sram_bins_r30 previous_half0 (
        .clk (clk), .test_mode (1'b0), .read (previous_bins_read[0]),
        .read_address (previous_bins_read_address), .write (previous_bins_write[0]),
        .write_address (previous_bins_write_address), .write_data (previous_bins_write_data),
        .read_data (previous_read_data0)
    );

    sram_bins_r30 previous_half1 (
        .clk (clk), .test_mode (1'b0), .read (previous_bins_read[1]),
        .read_address (previous_bins_read_address), .write (previous_bins_write[1]),
        .write_address (previous_bins_write_address), .write_data (previous_bins_write_data),
        .read_data (previous_read_data1)
    );

    // Release 3.1
    wire [31:0] current_readout_data;
    wire [1:0]  current_bins_read;
    wire [9:0]  current_bins_read_address;
    wire [1:0]  current_bins_write;
    wire [9:0]  current_bins_write_address;
    wire [31:0] current_bins_write_data;
    wire [31:0] current_read_data0;
    wire [31:0] current_read_data1;

    averager_lane current (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .step               (averager_step),
        .next_step          (averager_next_step),
        .error              (error_current),
        .average_read       (sequencers.current.average_read),
        .read_word          (sequencers.current.read_word),
        .average_write      (sequencers.current.average_write),
        .average_first      (sequencers.current.average_first),
        .write_word         (sequencers.current.write_word),
        .readout_read       (readout_read),
        .readout_word       (bin_index[11:1]),
        .readout_data       (current_readout_data),
        .bins_read          (current_bins_read),
        .bins_read_address  (current_bins_read_address),
        .bins_write         (current_bins_write),
        .bins_write_address (current_bins_write_address),
        .bins_write_data    (current_bins_write_data),
        .bins_read_data0    (current_read_data0),
        .bins_read_data1    (current_read_data1)
    );

    sram_bins current_half0 (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .test_mode (1'b0),
        .read (current_bins_read[0]), .read_address (current_bins_read_address),
        .write (current_bins_write[0]), .write_address (current_bins_write_address),
        .write_data (current_bins_write_data), .read_data (current_read_data0)
    );

    sram_bins current_half1 (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .test_mode (1'b0),
        .read (current_bins_read[1]), .read_address (current_bins_read_address),
        .write (current_bins_write[1]), .write_address (current_bins_write_address),
        .write_data (current_bins_write_data), .read_data (current_read_data1)
    );

    // Bin memories
    // Release 3.1 writes the same words as release 3.0 in the same cycles,
    // which the statements below prove, so both read one memory.
    wire [31:0] previous_dout0;
    wire [31:0] previous_dout1;
    wire [31:0] current_dout0;
    wire [31:0] current_dout1;

    macro_pair #(.ADDRESS_WIDTH (10)) half0 (
        .clk (clk),
        .previous_read (previous_half0.u_macro.A_MEN & previous_half0.u_macro.A_REN),
        .previous_read_address (previous_half0.u_macro.A_ADDR),
        .previous_write (previous_half0.u_macro.B_MEN & previous_half0.u_macro.B_WEN),
        .previous_write_address (previous_half0.u_macro.B_ADDR),
        .current_read (current_half0.u_macro.A_MEN & current_half0.u_macro.A_REN),
        .current_read_address (current_half0.u_macro.A_ADDR),
        .current_write (current_half0.u_macro.B_MEN & current_half0.u_macro.B_WEN),
        .current_write_address (current_half0.u_macro.B_ADDR),
        .previous_fresh (fresh_previous0), .current_fresh (fresh_current0),
        .previous_dout (previous_dout0), .current_dout (current_dout0)
    );

    macro_pair #(.ADDRESS_WIDTH (10)) half1 (
        .clk (clk),
        .previous_read (previous_half1.u_macro.A_MEN & previous_half1.u_macro.A_REN),
        .previous_read_address (previous_half1.u_macro.A_ADDR),
        .previous_write (previous_half1.u_macro.B_MEN & previous_half1.u_macro.B_WEN),
        .previous_write_address (previous_half1.u_macro.B_ADDR),
        .current_read (current_half1.u_macro.A_MEN & current_half1.u_macro.A_REN),
        .current_read_address (current_half1.u_macro.A_ADDR),
        .current_write (current_half1.u_macro.B_MEN & current_half1.u_macro.B_WEN),
        .current_write_address (current_half1.u_macro.B_ADDR),
        .previous_fresh (fresh_previous1), .current_fresh (fresh_current1),
        .previous_dout (previous_dout1), .current_dout (current_dout1)
    );

    assign previous_half0.u_macro.dout = previous_dout0;
    assign previous_half1.u_macro.dout = previous_dout1;
    assign current_half0.u_macro.dout = current_dout0;
    assign current_half1.u_macro.dout = current_dout1;

    // Readout reads
    // The readout engine reads the bins only in the readout state, and the
    // core takes lane 0's data three cycles after each read of it.
    reg [3:1] readout_at;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            readout_at <= 3'd0;
        else
            readout_at <= {readout_at[2:1], readout_read};

    always @*
        if (bin_read)
            assume (sequencers.previous.run_state == 3'd4);

    // Invariants
    // Facts that hold in every reachable state and make the statements
    // inductive. Release 3.1 reads a bin only where release 3.0 reads it in
    // the same cycle, and release 3.0's further reads of a word that it
    // holds through bubbles return what the macro already shows, so the
    // macros' outputs and read data registers agree at all times. Port A of
    // release 3.0 holds the word at position 2 in a step and the word at
    // position 3 in a bubble, which position 4 captures in the cycle after
    // its step.
    wire [10:0] word_t = sequencers.previous.word_t;
    wire [10:0] word_c1 = sequencers.previous.word_c1;
    wire [10:0] word_c2 = sequencers.previous.word_c2;
    wire [10:0] word_c3 = sequencers.previous.word_c3;
    wire [10:0] word_c4 = sequencers.previous.word_c4;
    wire [10:0] word_c5 = sequencers.word_c5;
    wire [5:1]  averaged_at = sequencers.previous.averaged_at;
    wire [5:1]  first_at = sequencers.previous.first_at;
    wire [5:1]  reads_at = averaged_at & ~first_at;

    reg         step_last;
    reg         averager_step_last;
    reg  [2:1]  reading_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_last <= 1'b0;
            averager_step_last <= 1'b0;
            reading_last <= 2'd0;
        end else begin
            step_last <= step;
            averager_step_last <= averager_step;
            reading_last <= {reading_last[1], |previous_bins_read};
        end
    end

    function automatic [1:0] half_of(input [10:0] word);
        half_of = {word[10], ~word[10]};
    endfunction

    // A read at an edge in reset reaches release 3.0's read data register
    // but not release 3.1's, whose read_taken is held clear, so the two
    // registers agree from release 3.1's first read after a reset on.
    reg [1:0] taken;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            taken <= 2'b00;
        else
            taken <= taken | {current_half1.read_taken, current_half0.read_taken};

    wire douts_agree = (previous_dout0 == current_dout0) & (previous_dout1 == current_dout1);
    wire macros_agree = douts_agree &
        (~taken[0] | (previous_half0.read_data_q == current_half0.read_data_q)) &
        (~taken[1] | (previous_half1.read_data_q == current_half1.read_data_q));
    wire taken_in_time =
        (step | ~reads_at[3] | taken[word_c2[10]] |
         (word_c2[10] ? current_half1.read_taken : current_half0.read_taken)) &
        (~reads_at[4] | taken[word_c3[10]]) &
        (~reads_at[5] | taken[word_c4[10]]);
    wire same_address = previous_bins_read_address == current_bins_read_address;
    wire reads_shared =
        (~current_bins_read[0] | (previous_bins_read[0] & same_address)) &
        (~current_bins_read[1] | (previous_bins_read[1] & same_address)) &
        (~previous_bins_read[0] | current_bins_read[0] |
         ((previous_bins_read_address == half0.previous_last) & ~half0.previous_written)) &
        (~previous_bins_read[1] | current_bins_read[1] |
         ((previous_bins_read_address == half1.previous_last) & ~half1.previous_written));
    wire steps_follow = (previous.step_last == step_last) & (current.step_last == averager_step_last);
    wire halves_follow = ((previous_bins_read == 2'b00) | (current.read_half == previous_bins_read[1])) &
        (~reading_last[1] | (current.half_last[0] == previous.half_last[0])) &
        (~reading_last[2] | (current.half_last[1] == previous.half_last[1]));
    wire port_a_holds =
        (~step | ~reads_at[2] | ((previous_bins_read == half_of(word_c1)) &
                                 (previous_bins_read_address == word_c1[9:0]))) &
        (step | ~reads_at[3] | ((previous_bins_read == half_of(word_c2)) &
                                (previous_bins_read_address == word_c2[9:0])));
    wire capture_holds =
        (~reads_at[4] | ~step_last | (reading_last[2] & (previous.half_last[1] == word_c3[10]))) &
        (~reads_at[4] | step_last | (previous.captured == current.captured)) &
        (~reads_at[5] | (previous.bin_value == current.bin_value));
    wire port_b_holds =
        (previous_bins_write == (sequencers.previous.write_pending ? half_of(word_c5) : 2'b00)) &
        (~sequencers.previous.write_pending | (previous_bins_write_address == word_c5[9:0]));

    // Both releases power up with the same words in the macros' outputs, the
    // read data registers and port A, which take no reset before the first
    // edge.
    reg power_up = 1'b1;

    always @(posedge clk)
        power_up <= 1'b0;

    always @*
        if (power_up)
            assume (douts_agree & (previous_half0.read_data_q == current_half0.read_data_q) &
                    (previous_half1.read_data_q == current_half1.read_data_q) &
                    (previous_bins_read == current_bins_read) &
                    (previous_bins_read_address == current_bins_read_address));

`ifndef CONTROL
    always @*
        if (started) begin
            assert (macros_agree);
            assert (taken_in_time);
            assert (reads_shared);
            assert (steps_follow);
            assert (halves_follow);
            assert (port_a_holds);
            assert (capture_holds);
        end
`endif

    // Statements
    // Port B writes the same words with the same data in every cycle, and
    // the readout sees the same data wherever the core takes it.
    wire writes_equal = (previous_bins_write == current_bins_write) &
        ((previous_bins_write == 2'b00) |
         ((previous_bins_write_address == current_bins_write_address) &
          (previous_bins_write_data == current_bins_write_data)));
    wire readout_equal = ~readout_at[3] | (previous_readout_data == current_readout_data);

    // A read and a write of one word in one cycle leave the read undefined
    // in the real macro, so that must never happen. The script removes the
    // wrappers' own check of it, which also looks at the random start
    // before the first reset.
    wire previous_same_word = previous_bins_read_address == previous_bins_write_address;
    wire current_same_word = current_bins_read_address == current_bins_write_address;
    wire no_collision =
        ((previous_bins_read & previous_bins_write) == 2'b00 | ~previous_same_word) &
        ((current_bins_read & current_bins_write) == 2'b00 | ~current_same_word);

    always @*
        if (started) begin
            assert (writes_equal);
            assert (readout_equal);
        end

    // Port B's registers and port A's take their reset at the clock edge, so
    // in the cycles in which the reset starts they hold what they would hold
    // out of reset, and these facts are checked out of reset.
    always @*
        if (started & rst_n) begin
`ifndef CONTROL
            assert (port_b_holds);
`endif
            assert (no_collision);
        end

endmodule
