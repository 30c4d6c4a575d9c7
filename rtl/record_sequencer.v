// The record sequencer follows the records in the word stream and gives each
// pipeline stage the facts of the word that it holds: whether the word is in
// a record, its record word, the record's settings, and whether it adapts the
// weights or the baseline or goes into the bins. It keeps the averaging run
// state, the header counts and the error flag, and it owns the template
// memories' controls and the holding register for template writes.
module record_sequencer (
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
    output reg         readout_start,
    output wire [31:0] header_averaged,
    output wire [31:0] header_held_off,
    output wire [31:0] header_ignored,
    output wire [31:0] header_dropped,
    output wire        run_complete,
    output reg         error_flag,
    output wire [3:0]  template_read,
    output wire [3:0]  template_write,
    output wire [8:0]  template_address0,
    output wire [8:0]  template_address1,
    output wire [31:0] template_write_data,
    output wire [31:0] template_write_mask,
    output wire        template_mode,
    output wire        template_valid,
    output wire        quiet,
    output wire [3:0]  baseline_step,
    output wire        update,
    output wire [3:0]  tap_step,
    output wire        average_read,
    output wire [10:0] read_word,
    output wire        average_write,
    output wire        average_first,
    output wire [10:0] write_word,
    output reg         canceller_active,
    output reg         lms_active,
    output reg         averager_active
);

    localparam [2:0] ARMED = 3'd0;
    localparam [2:0] RUNNING = 3'd1;
    localparam [2:0] COMPLETE = 3'd2;
    localparam [2:0] DRAIN = 3'd3;
    localparam [2:0] READOUT = 3'd4;

    // Record word counter
    // These registers describe the word in the first pipeline position, the
    // last word taken from the capture FIFO. The next two word indexes and
    // the last-word flags are kept beside it, so that no carry chain lies
    // between a step and the template address.
    reg        in_record;
    reg [10:0] word_index;
    reg [10:0] word_plus_one;
    reg [10:0] word_plus_two;
    reg        word_last;
    reg        word_before_last;
    reg        averaged;
    reg        first;

    wire continuing = in_record & ~word_last;
    wire starts = step & word_push & ~continuing;
    wire ignored = step & word_push & continuing;

    wire        in_record_next = step ? (word_push | continuing) : in_record;
    wire [10:0] word_index_next = (step & continuing) ? word_plus_one : (step ? 11'd0 : word_index);
    wire        word_last_next = step ? (continuing & word_before_last) : word_last;

    // Settings of the record in progress
    // Every clock gate here also opens in reset, so that a clock edge clears
    // its bank even where the reset net has no falling edge, as in
    // simulation from a random start.
    reg        record_mode;
    reg        record_blank;
    reg        record_hold;
    reg [3:0]  record_mu;
    reg [3:0]  record_kb;
    reg [11:0] record_quiet_start;
    reg [12:0] record_quiet_end;
    wire       record_clk;

    clock_gate u_record_gate (
        .clk         (clk),
        .enable      (starts | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            record_mode <= 1'b0;
            record_blank <= 1'b0;
            record_hold <= 1'b0;
            record_mu <= 4'd0;
            record_kb <= 4'd0;
            record_quiet_start <= 12'd0;
            record_quiet_end <= 13'd0;
        end else begin
            record_mode <= word_mode;
            record_blank <= word_blank;
            record_hold <= cfg_hold_taps;
            record_mu <= cfg_mu;
            record_kb <= cfg_kb;
            record_quiet_start <= cfg_quiet_start;
            record_quiet_end <= {1'b0, cfg_quiet_start} + {1'b0, cfg_quiet_length};
        end
    end

    // Run state
    // A readout request is taken before a record that starts in the same
    // cycle, so that record is not averaged.
    reg  [2:0]  run_state;
    reg  [15:0] records_left;
    wire        busy;

    wire request_dropped = readout_request & ((run_state == DRAIN) | (run_state == READOUT));
    wire request_taken = readout_request & ~request_dropped;
    wire normal_start = starts & ~word_blank;
    wire run_open = (run_state == ARMED) | ((run_state == RUNNING) & (records_left != 16'd0));
    wire average_start = normal_start & ~request_taken & run_open;
    wire held_off = normal_start & ~average_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_state <= ARMED;
            readout_start <= 1'b0;
        end else begin
            readout_start <= 1'b0;
            case (run_state)
                ARMED: begin
                    if (request_taken) begin
                        run_state <= READOUT;
                        readout_start <= 1'b1;
                    end else if (average_start) begin
                        run_state <= RUNNING;
                    end
                end
                RUNNING: begin
                    if (request_taken & busy) begin
                        run_state <= DRAIN;
                    end else if (request_taken) begin
                        run_state <= READOUT;
                        readout_start <= 1'b1;
                    end else if ((records_left == 16'd0) & ~busy) begin
                        run_state <= COMPLETE;
                    end
                end
                COMPLETE: begin
                    if (request_taken) begin
                        run_state <= READOUT;
                        readout_start <= 1'b1;
                    end
                end
                DRAIN: begin
                    if (~busy) begin
                        run_state <= READOUT;
                        readout_start <= 1'b1;
                    end
                end
                READOUT: begin
                    if (readout_done)
                        run_state <= ARMED;
                end
                default: begin
                    run_state <= ARMED;
                end
            endcase
        end
    end

    assign run_complete = (run_state == COMPLETE);

    // Records still to start in the run, N - 1 at its first record
    wire records_clk;

    clock_gate u_records_gate (
        .clk         (clk),
        .enable      (average_start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (records_clk)
    );

    wire [16:0] push_count_less_one = cfg_push_count - 17'd1;

    always @(posedge records_clk or negedge rst_n) begin
        if (!rst_n)
            records_left <= 16'd0;
        else if (run_state == ARMED)
            records_left <= push_count_less_one[15:0];
        else
            records_left <= records_left - 16'd1;
    end

    // First pipeline position
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_record <= 1'b0;
            word_index <= 11'd0;
            word_plus_one <= 11'd1;
            word_plus_two <= 11'd2;
            word_last <= 1'b0;
            word_before_last <= 1'b0;
            averaged <= 1'b0;
            first <= 1'b0;
        end else begin
            in_record <= in_record_next;
            word_index <= word_index_next;
            word_plus_one <= word_index_next + 11'd1;
            word_plus_two <= word_index_next + 11'd2;
            word_last <= word_last_next;
            word_before_last <= word_index_next == 11'd2046;
            if (starts) begin
                averaged <= average_start;
                first <= run_state == ARMED;
            end else if (step & ~continuing) begin
                averaged <= 1'b0;
            end
        end
    end

    // Word facts down the pipeline
    // Flags are indexed by pipeline position, so T takes position 1, C1
    // position 2 and C4 position 5. Wider fields are named after the stage
    // that takes them. kb and mu change when their record's first word
    // passes, because the record registers may already hold the next
    // record's settings while the last words of a record are in the
    // pipeline. Each lane takes kb with the step that follows, and mu as
    // the scaled error and rounding bit of its LMS update.
    wire reads_template = in_record & ~word_index[10] & ~word_index[9];
    wire record_begins = in_record & (word_index == 11'd0);
    wire in_quiet = in_record & ({1'b0, word_index} >= record_quiet_start) & ({2'b0, word_index} < record_quiet_end);

    reg        valid_t;
    reg        mode_t;
    reg [5:1]  update_at;
    reg [5:1]  averaged_at;
    reg [5:1]  first_at;
    reg [4:1]  quiet_at;
    reg [3:1]  begins_at;
    reg [10:0] word_t;
    reg [10:0] word_c1;
    reg [10:0] word_c2;
    reg [10:0] word_c3;
    reg [10:0] word_c4;
    reg [3:0]  kb_c2;
    reg [3:0]  mu_c3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_t <= 1'b0;
            mode_t <= 1'b0;
            update_at <= 5'd0;
            averaged_at <= 5'd0;
            first_at <= 5'd0;
            quiet_at <= 4'd0;
            begins_at <= 3'd0;
            word_t <= 11'd0;
            word_c1 <= 11'd0;
            word_c2 <= 11'd0;
            word_c3 <= 11'd0;
            word_c4 <= 11'd0;
            kb_c2 <= 4'd0;
            mu_c3 <= 4'd0;
        end else if (step) begin
            valid_t <= reads_template;
            mode_t <= record_mode;
            // A blank record adapts the taps unless it started with the taps
            // held; each word carries its own record's decision.
            update_at <= {update_at[4:1], in_record & record_blank & ~record_hold};
            averaged_at <= {averaged_at[4:1], averaged};
            first_at <= {first_at[4:1], first};
            quiet_at <= {quiet_at[3:1], in_quiet};
            begins_at <= {begins_at[2:1], record_begins};
            word_t <= word_index;
            word_c1 <= word_t;
            word_c2 <= word_c1;
            word_c3 <= word_c2;
            word_c4 <= word_c3;
            if (begins_at[2])
                kb_c2 <= record_kb;
            if (begins_at[3])
                mu_c3 <= record_mu;
        end
    end

    assign template_mode = mode_t;
    assign template_valid = valid_t;
    assign quiet = quiet_at[4];
    assign baseline_step = kb_c2;
    assign update = update_at[5];
    assign tap_step = mu_c3;
    // Bin reads are set up a cycle before the step at which C4 takes their
    // word, so the flags look at the word that the next step leaves there.
    assign average_read = step ? (averaged_at[4] & ~first_at[4]) : (averaged_at[5] & ~first_at[5]);
    assign read_word = step ? word_c3 : word_c4;
    assign average_write = averaged_at[5];
    assign average_first = first_at[5];
    assign write_word = word_c4;

    // An averaged record is in progress until its last write has landed.
    // The lanes sum each pair of bins at the step after its odd bin, so the
    // record's last pair waits at C4 for the next step, whatever word that
    // moves, and is written in the cycle after it. That write can meet the
    // first read of a record that follows at once and go a cycle later, but
    // that record is averaged and keeps busy high.
    reg pair_open;
    reg write_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_open <= 1'b0;
            write_pending <= 1'b0;
        end else begin
            if (step)
                pair_open <= averaged_at[5] & word_c4[0];
            write_pending <= step & pair_open;
        end
    end

    assign busy = averaged | (|averaged_at) | pair_open | write_pending;

    // Template holding register
    // A held word is written in the first cycle in which no record of its
    // mode reads, and the register is free again once the macro has taken
    // it, two cycles later. A word that finds the register full is dropped.
    reg        hold_full;
    reg        hold_writing;
    reg        hold_channel;
    reg        hold_mode;
    reg [8:0]  hold_address;
    reg        hold_upper;
    reg [15:0] hold_data;

    // Template reads are set up for the word that the capture FIFO delivers
    // next, a cycle ahead of its step, for the read data register at the
    // macro.
    wire        continuing_next = in_record_next & ~word_last_next;
    wire [10:0] word_plus_one_next = step ? (continuing ? word_plus_two : 11'd1) : word_plus_one;
    wire        starts_ahead = next_step & next_word_push & ~continuing_next;
    wire        in_record_ahead = next_step ? (next_word_push | continuing_next) : in_record_next;
    wire [10:0] word_index_ahead = (next_step & continuing_next) ? word_plus_one_next :
                                   (next_step ? 11'd0 : word_index_next);
    wire        reading_ahead = in_record_ahead & ~word_index_ahead[10] & ~word_index_ahead[9];
    wire        mode_next = starts ? word_mode : record_mode;
    wire        mode_ahead = starts_ahead ? next_word_mode : mode_next;
    wire [1:0]  mode_reading = {reading_ahead & mode_ahead, reading_ahead & ~mode_ahead};

    wire       hold_load = tmpl_write & ~hold_full;
    wire       hold_write = hold_full & ~hold_writing & ~mode_reading[hold_mode];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_full <= 1'b0;
            hold_writing <= 1'b0;
            hold_channel <= 1'b0;
            hold_mode <= 1'b0;
            hold_address <= 9'd0;
        end else if (hold_load) begin
            hold_full <= 1'b1;
            hold_channel <= tmpl_channel;
            hold_mode <= tmpl_mode;
            hold_address <= tmpl_index[9:1];
        end else if (hold_writing) begin
            hold_full <= 1'b0;
            hold_writing <= 1'b0;
        end else if (hold_write) begin
            hold_writing <= 1'b1;
        end
    end

    // The sample and its half drive the macros' data and mask pins, so they
    // take rst_n synchronously.
    always @(posedge clk) begin
        if (!rst_n) begin
            hold_upper <= 1'b0;
            hold_data <= 16'd0;
        end else if (hold_load) begin
            hold_upper <= tmpl_index[0];
            hold_data <= tmpl_data;
        end
    end

    // Lane activity
    // Each flag is high in every cycle in which a step moves a word that its
    // lane unit works on, and may stay high a word longer. It is loaded from
    // what the next cycle can hold, so that the lanes' clock gate enables
    // start at a flop. The canceller works from a record's first word in the
    // capture FIFO's output register until its last word has left C3, the
    // LMS update while update_at holds a word, and the averager while busy.
    reg [4:1] record_at;

    // Record words in positions 1 to 4
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            record_at <= 4'd0;
        else if (step)
            record_at <= {record_at[3:1], in_record};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            canceller_active <= 1'b0;
            lms_active <= 1'b0;
            averager_active <= 1'b0;
        end else begin
            canceller_active <= in_record_ahead | in_record_next | in_record | (|record_at);
            lms_active <= |update_at;
            averager_active <= busy;
        end
    end

    // Header counts
    // Events are registered before they are counted, so the counts in the
    // cycle of readout_start hold every event decided before the edge that
    // started the readout. Events of that edge and later count towards the
    // next header, which puts a readout request ahead of a record that
    // starts in the same cycle.
    wire       template_dropped = tmpl_write & hold_full;
    wire [1:0] drop_events = {1'b0, request_dropped} + {1'b0, template_dropped} + {1'b0, packet_dropped};

    reg        averaged_event;
    reg        held_off_event;
    reg        ignored_event;
    reg [1:0]  dropped_events;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            averaged_event <= 1'b0;
            held_off_event <= 1'b0;
            ignored_event <= 1'b0;
            dropped_events <= 2'd0;
        end else begin
            averaged_event <= average_start;
            held_off_event <= held_off;
            ignored_event <= ignored;
            dropped_events <= drop_events;
        end
    end

    reg [31:0] count_averaged;
    reg [31:0] count_held_off;
    reg [31:0] count_ignored;
    reg [31:0] count_dropped;

    wire averaged_clk;
    wire held_off_clk;
    wire ignored_clk;
    wire dropped_clk;

    clock_gate u_averaged_gate (
        .clk         (clk),
        .enable      (averaged_event | readout_start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (averaged_clk)
    );

    clock_gate u_held_off_gate (
        .clk         (clk),
        .enable      (held_off_event | readout_start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (held_off_clk)
    );

    clock_gate u_ignored_gate (
        .clk         (clk),
        .enable      (ignored_event | readout_start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (ignored_clk)
    );

    clock_gate u_dropped_gate (
        .clk         (clk),
        .enable      ((|dropped_events) | readout_start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (dropped_clk)
    );

    always @(posedge averaged_clk or negedge rst_n) begin
        if (!rst_n)
            count_averaged <= 32'd0;
        else
            count_averaged <= (readout_start ? 32'd0 : count_averaged) + {31'd0, averaged_event};
    end

    always @(posedge held_off_clk or negedge rst_n) begin
        if (!rst_n)
            count_held_off <= 32'd0;
        else
            count_held_off <= (readout_start ? 32'd0 : count_held_off) + {31'd0, held_off_event};
    end

    always @(posedge ignored_clk or negedge rst_n) begin
        if (!rst_n)
            count_ignored <= 32'd0;
        else
            count_ignored <= (readout_start ? 32'd0 : count_ignored) + {31'd0, ignored_event};
    end

    always @(posedge dropped_clk or negedge rst_n) begin
        if (!rst_n)
            count_dropped <= 32'd0;
        else
            count_dropped <= (readout_start ? 32'd0 : count_dropped) + {30'd0, dropped_events};
    end

    assign header_averaged = count_averaged;
    assign header_held_off = count_held_off;
    assign header_ignored = count_ignored;
    assign header_dropped = count_dropped;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            error_flag <= 1'b0;
        else
            error_flag <= (error_flag & ~readout_start) | (|dropped_events)
                          | (ignored_event & cfg_push_error);
    end

    // Template memory controls, indexed by {channel, mode}
    wire [3:0] hold_target = 4'd1 << {hold_channel, hold_mode};

    assign template_read = {mode_reading, mode_reading};
    assign template_write = {4{hold_write}} & hold_target;
    assign template_address0 = (hold_write & ~hold_mode) ? hold_address : word_index_ahead[8:0];
    assign template_address1 = (hold_write & hold_mode) ? hold_address : word_index_ahead[8:0];
    assign template_write_data = {hold_data, hold_data};
    assign template_write_mask = hold_upper ? 32'hffff0000 : 32'h0000ffff;

endmodule
