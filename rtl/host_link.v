// Host link between host_clk and core_clk.
// The deframer checks each cmd_frame period on host_clk and pushes the decoded
// packet, or a drop token for a bad one, into the command FIFO, and the core
// side turns the entries into settings and strobes. On readout_start the
// engine streams the four header counts and then the bins into the readout
// FIFO, issuing a read only when the FIFO has room for every read in flight,
// and the serializer sends two bytes a host_clk cycle through the DDR output.
module host_link (
    input  wire        host_clk,
    input  wire        host_rst_n,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire        test_mode,

    // Host pins
    input  wire [3:0]  cmd_data,
    input  wire        cmd_frame,
    output wire        rd_clk,
    output wire        rd_valid,
    output wire [7:0]  rd_data,
    output reg         host_ready,
    output reg         host_error,

    // Settings and command strobes
    output reg  [3:0]  cfg_mu,
    output reg  [3:0]  cfg_kb,
    output reg  [11:0] cfg_quiet_start,
    output reg  [11:0] cfg_quiet_length,
    output reg  [16:0] cfg_push_count,
    output reg         cfg_hold_taps,
    output reg         cfg_push_error,
    output reg         tmpl_write,
    output reg         tmpl_channel,
    output reg         tmpl_mode,
    output reg  [9:0]  tmpl_index,
    output reg  [15:0] tmpl_data,
    output reg         readout_request,
    output reg         packet_dropped,

    // Readout
    input  wire        readout_start,
    input  wire [31:0] header_averaged,
    input  wire [31:0] header_held_off,
    input  wire [31:0] header_ignored,
    input  wire [31:0] header_dropped,
    output reg         bin_read,
    output reg         bin_channel,
    output reg  [11:0] bin_index,
    input  wire [31:0] bin_data,
    input  wire        bin_data_valid,
    output reg         readout_done,

    // Run status
    input  wire        run_complete,
    input  wire        error_flag
);

    localparam [2:0] KIND_DROP     = 3'd0;
    localparam [2:0] KIND_STEP     = 3'd1;
    localparam [2:0] KIND_QUIET    = 3'd2;
    localparam [2:0] KIND_COUNT    = 3'd3;
    localparam [2:0] KIND_TEMPLATE = 3'd4;
    localparam [2:0] KIND_READOUT  = 3'd5;
    localparam [2:0] KIND_HOLD     = 3'd6;

    localparam [1:0] READOUT_IDLE   = 2'd0;
    localparam [1:0] READOUT_HEADER = 2'd1;
    localparam [1:0] READOUT_BINS   = 2'd2;
    localparam [1:0] READOUT_DRAIN  = 2'd3;

    // Host side: command input

    reg  [3:0]  command_nibble;
    reg         command_framed;
    reg         frame_open;
    reg  [3:0]  frame_opcode;
    reg  [3:0]  frame_length;
    reg  [3:0]  frame_check;
    reg  [31:0] frame_nibbles;
    reg  [3:0]  expected_length;
    wire        frame_start;
    wire        frame_next;
    wire        frame_end;
    wire        frame_good;
    wire        core_released;

    // Port registers
    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            command_nibble <= 4'd0;
            command_framed <= 1'b0;
        end else begin
            command_nibble <= cmd_data;
            command_framed <= cmd_frame;
        end
    end

    // Deframer
    assign frame_start = command_framed & ~frame_open;
    assign frame_next = command_framed & frame_open;
    assign frame_end = ~command_framed & frame_open;

    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            frame_open <= 1'b0;
            frame_opcode <= 4'd0;
            frame_length <= 4'd0;
            frame_check <= 4'd0;
            frame_nibbles <= 32'd0;
        end else begin
            frame_open <= command_framed;
            if (frame_start) begin
                frame_opcode <= command_nibble;
                frame_length <= 4'd1;
                frame_check <= command_nibble;
            end else if (frame_next) begin
                if (frame_length != 4'd15)
                    frame_length <= frame_length + 4'd1;
                frame_check <= frame_check ^ command_nibble;
                frame_nibbles <= {frame_nibbles[27:0], command_nibble};
            end
        end
    end

    // Packet length by opcode, zero for an unknown opcode
    always @(*) begin
        case (frame_opcode)
            4'h1: expected_length = 4'd4;
            4'h2: expected_length = 4'd8;
            4'h3: expected_length = 4'd6;
            4'h4: expected_length = 4'd9;
            4'h5: expected_length = 4'd2;
            4'h6: expected_length = 4'd3;
            default: expected_length = 4'd0;
        endcase
    end

    // The check nibble makes the XOR of the whole packet zero.
    assign frame_good = (frame_length == expected_length) & (frame_check == 4'd0);

    // Packets that end before the core is out of reset are not taken.
    sync_bit u_core_released_sync (
        .clk   (host_clk),
        .rst_n (host_rst_n),
        .d     (core_rst_n),
        .q     (core_released)
    );

    // Command FIFO and settings

    wire        command_valid;
    wire [30:0] command_entry;
    wire [2:0]  command_kind;
    wire [27:0] command_fields;

    gray_fifo #(
        .WIDTH (31)
    ) u_command_fifo (
        .write_clk          (host_clk),
        .write_rst_n        (host_rst_n),
        .scan_en            (scan_en),
        .write_enable       (frame_end & core_released),
        .write_data         ({frame_good ? frame_opcode[2:0] : KIND_DROP, frame_nibbles[31:4]}),
        .write_read_pointer (),
        .read_clk           (core_clk),
        .read_rst_n         (core_rst_n),
        .read_take          (1'b1),
        .read_full          (),
        .read_valid         (command_valid),
        .read_data          (command_entry)
    );

    assign command_kind = command_entry[30:28];
    assign command_fields = command_entry[27:0];

    // Settings
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_mu <= 4'd15;
            cfg_kb <= 4'd15;
            cfg_quiet_start <= 12'd0;
            cfg_quiet_length <= 12'd0;
            cfg_push_count <= 17'd16;
            cfg_hold_taps <= 1'b0;
            cfg_push_error <= 1'b0;
        end else if (command_valid) begin
            case (command_kind)
                KIND_STEP: begin
                    cfg_mu <= command_fields[7:4];
                    cfg_kb <= command_fields[3:0];
                end
                KIND_QUIET: begin
                    cfg_quiet_start <= command_fields[23:12];
                    cfg_quiet_length <= command_fields[11:0];
                end
                KIND_COUNT: begin
                    cfg_push_count <= {1'b0, command_fields[15:0]} + 17'd1;
                end
                KIND_HOLD: begin
                    // HOLD packet, added in release 1.1 (tap hold); bit 1,
                    // push_error, added in release 2.1; payload bits 3 and 2
                    // are reserved and ignored
                    cfg_hold_taps <= command_fields[0];
                    cfg_push_error <= command_fields[1];
                end
                default: begin
                end
            endcase
        end
    end

    // Template word
    // Every gate of the core side also opens in reset, so that a clock edge
    // clears its registers even where the reset net has no falling edge.
    wire template_word_clk;

    clock_gate u_template_word_gate (
        .clk         (core_clk),
        .enable      ((command_valid & (command_kind == KIND_TEMPLATE)) | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (template_word_clk)
    );

    always @(posedge template_word_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tmpl_channel <= 1'b0;
            tmpl_mode <= 1'b0;
            tmpl_index <= 10'd0;
            tmpl_data <= 16'd0;
        end else begin
            tmpl_channel <= command_fields[27];
            tmpl_mode <= command_fields[26];
            tmpl_index <= command_fields[25:16];
            tmpl_data <= command_fields[15:0];
        end
    end

    // Strobes
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tmpl_write <= 1'b0;
            readout_request <= 1'b0;
            packet_dropped <= 1'b0;
        end else begin
            tmpl_write <= command_valid & (command_kind == KIND_TEMPLATE);
            readout_request <= command_valid & (command_kind == KIND_READOUT);
            packet_dropped <= command_valid & (command_kind == KIND_DROP);
        end
    end

    // Readout engine

    reg  [1:0]   readout_state;
    reg  [127:0] header_words;
    reg  [1:0]   header_count;
    reg  [12:0]  bin_count;
    reg  [3:0]   readout_reserved;
    reg  [3:0]   bins_in_flight;
    reg          return_valid;
    reg  [31:0]  return_data;
    wire [3:0]   readout_taken;
    wire [3:0]   readout_committed;
    wire         readout_room;
    wire         header_write;
    wire         bin_request;
    wire         return_last;
    wire         readout_write;
    wire [32:0]  readout_entry;

    // Entries reserved but not yet taken by the host side, written or in flight
    assign readout_committed = readout_reserved - readout_taken;
    assign readout_room = (readout_committed != 4'd8);

    assign header_write = (readout_state == READOUT_HEADER) & readout_room;
    assign bin_request = (readout_state == READOUT_BINS) & readout_room;
    assign return_last = return_valid & (readout_state == READOUT_DRAIN) & (bins_in_flight == 4'd1);

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            readout_state <= READOUT_IDLE;
            header_count <= 2'd0;
            bin_count <= 13'd0;
        end else begin
            case (readout_state)
                READOUT_IDLE: begin
                    if (readout_start) begin
                        header_count <= 2'd0;
                        bin_count <= 13'd0;
                        readout_state <= READOUT_HEADER;
                    end
                end
                READOUT_HEADER: begin
                    if (header_write) begin
                        header_count <= header_count + 2'd1;
                        if (header_count == 2'd3)
                            readout_state <= READOUT_BINS;
                    end
                end
                READOUT_BINS: begin
                    if (bin_request) begin
                        bin_count <= bin_count + 13'd1;
                        if (bin_count == 13'd8191)
                            readout_state <= READOUT_DRAIN;
                    end
                end
                default: begin
                    if (return_last)
                        readout_state <= READOUT_IDLE;
                end
            endcase
        end
    end

    // Header words, which load at the start of a readout and shift out as
    // they are written. The gate opens on the start and through the header
    // state, and header_write picks the cycles inside it.
    wire header_clk;

    clock_gate u_header_gate (
        .clk         (core_clk),
        .enable      (readout_start | (readout_state == READOUT_HEADER) | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always @(posedge header_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            header_words <= 128'd0;
        else if ((readout_state == READOUT_IDLE) & readout_start)
            header_words <= {header_dropped, header_ignored, header_held_off, header_averaged};
        else if (header_write)
            header_words <= {32'd0, header_words[127:32]};
    end

    // Bin reads
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bin_read <= 1'b0;
            bin_channel <= 1'b0;
            bin_index <= 12'd0;
        end else begin
            bin_read <= bin_request;
            if (bin_request) begin
                bin_channel <= bin_count[12];
                bin_index <= bin_count[11:0];
            end
        end
    end

    // Bin data is registered on arrival, because it travels from the averager
    // channels to the east strip.
    wire return_clk;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            return_valid <= 1'b0;
        else
            return_valid <= bin_data_valid;
    end

    clock_gate u_return_gate (
        .clk         (core_clk),
        .enable      (bin_data_valid | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (return_clk)
    );

    always @(posedge return_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            return_data <= 32'd0;
        else
            return_data <= bin_data;
    end

    // Credit
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            readout_reserved <= 4'd0;
            bins_in_flight <= 4'd0;
        end else begin
            if (header_write | bin_request)
                readout_reserved <= readout_reserved + 4'd1;
            if (bin_request & ~return_valid)
                bins_in_flight <= bins_in_flight + 4'd1;
            else if (return_valid & ~bin_request)
                bins_in_flight <= bins_in_flight - 4'd1;
        end
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            readout_done <= 1'b0;
        else
            readout_done <= return_last;
    end

    // Readout FIFO, marked at the last word of a stream
    assign readout_write = header_write | return_valid;
    assign readout_entry = header_write ? {1'b0, header_words[31:0]} : {return_last, return_data};

    wire        stream_available;
    wire        stream_buffered;
    wire [32:0] stream_entry;
    wire        stream_take;

    gray_fifo #(
        .WIDTH (33)
    ) u_readout_fifo (
        .write_clk          (core_clk),
        .write_rst_n        (core_rst_n),
        .scan_en            (scan_en),
        .write_enable       (readout_write),
        .write_data         (readout_entry),
        .write_read_pointer (readout_taken),
        .read_clk           (host_clk),
        .read_rst_n         (host_rst_n),
        .read_take          (stream_take),
        .read_full          (stream_buffered),
        .read_valid         (stream_available),
        .read_data          (stream_entry)
    );

    // Host side: serializer

    reg         stream_active;
    reg         stream_phase;
    reg         stream_last;
    reg  [31:0] stream_word;
    wire        stream_load;
    wire [7:0]  first_byte;
    wire [7:0]  second_byte;

    // A stream starts only once the FIFO is full behind its first word. The
    // nine words then cover the credit loop through the core for a bin read
    // latency of up to 20 core_clk cycles, so the stream never pauses. It ends
    // after the marked word, and one idle cycle at least separates two
    // readouts.
    assign stream_take = stream_active ? (stream_phase & ~stream_last) : stream_buffered;
    assign stream_load = stream_take & stream_available;

    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            stream_active <= 1'b0;
            stream_phase <= 1'b0;
            stream_last <= 1'b0;
            stream_word <= 32'd0;
        end else begin
            if (stream_load) begin
                stream_active <= 1'b1;
                stream_phase <= 1'b0;
                stream_last <= stream_entry[32];
                stream_word <= stream_entry[31:0];
            end else if (stream_active & ~stream_phase) begin
                stream_phase <= 1'b1;
            end else begin
                stream_active <= 1'b0;
                stream_phase <= 1'b0;
            end
        end
    end

    assign first_byte = stream_phase ? stream_word[23:16] : stream_word[7:0];
    assign second_byte = stream_phase ? stream_word[31:24] : stream_word[15:8];

    // DDR output

    reg  [7:0] high_data;
    reg        high_valid;
    reg  [7:0] low_data;
    reg        low_valid;
    (* keep *) wire [3:0] scan_out;
    wire [7:0] high_pin;
    wire [7:0] low_pin;
    wire       clock_high;
    wire       clock_low;

    // The byte shown while host_clk is high loads on the falling edge before
    // it, and the byte shown while host_clk is low loads on the rising edge,
    // so neither mux input changes while it is selected.
    always @(negedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            high_data <= 8'd0;
            high_valid <= 1'b0;
        end else begin
            high_data <= stream_active ? first_byte : 8'd0;
            high_valid <= stream_active;
        end
    end

    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            low_data <= 8'd0;
            low_valid <= 1'b0;
        end else begin
            low_data <= stream_active ? second_byte : 8'd0;
            low_valid <= stream_active;
        end
    end

    // Scan chain ends, rewired by the scan stitch
    sg13g2_tielo u_scan_out_tie_0 (.L_LO(scan_out[0]));
    sg13g2_tielo u_scan_out_tie_1 (.L_LO(scan_out[1]));
    sg13g2_tielo u_scan_out_tie_2 (.L_LO(scan_out[2]));
    sg13g2_tielo u_scan_out_tie_3 (.L_LO(scan_out[3]));

    // Scan outputs in test mode. These are kit muxes because synthesis would
    // otherwise build them of gates that can pulse ahead of the output muxes.
    sg13g2_mux2_1 u_scan_high_mux_0 (.A0(high_data[0]), .A1(scan_out[0]), .S(test_mode), .X(high_pin[0]));
    sg13g2_mux2_1 u_scan_high_mux_1 (.A0(high_data[1]), .A1(scan_out[1]), .S(test_mode), .X(high_pin[1]));
    sg13g2_mux2_1 u_scan_high_mux_2 (.A0(high_data[2]), .A1(scan_out[2]), .S(test_mode), .X(high_pin[2]));
    sg13g2_mux2_1 u_scan_high_mux_3 (.A0(high_data[3]), .A1(scan_out[3]), .S(test_mode), .X(high_pin[3]));
    sg13g2_mux2_1 u_scan_low_mux_0 (.A0(low_data[0]), .A1(scan_out[0]), .S(test_mode), .X(low_pin[0]));
    sg13g2_mux2_1 u_scan_low_mux_1 (.A0(low_data[1]), .A1(scan_out[1]), .S(test_mode), .X(low_pin[1]));
    sg13g2_mux2_1 u_scan_low_mux_2 (.A0(low_data[2]), .A1(scan_out[2]), .S(test_mode), .X(low_pin[2]));
    sg13g2_mux2_1 u_scan_low_mux_3 (.A0(low_data[3]), .A1(scan_out[3]), .S(test_mode), .X(low_pin[3]));

    assign high_pin[7:4] = high_data[7:4];
    assign low_pin[7:4] = low_data[7:4];

    // Output muxes, selected by host_clk
    sg13g2_mux2_2 u_rd_data_mux_0 (.A0(low_pin[0]), .A1(high_pin[0]), .S(host_clk), .X(rd_data[0]));
    sg13g2_mux2_2 u_rd_data_mux_1 (.A0(low_pin[1]), .A1(high_pin[1]), .S(host_clk), .X(rd_data[1]));
    sg13g2_mux2_2 u_rd_data_mux_2 (.A0(low_pin[2]), .A1(high_pin[2]), .S(host_clk), .X(rd_data[2]));
    sg13g2_mux2_2 u_rd_data_mux_3 (.A0(low_pin[3]), .A1(high_pin[3]), .S(host_clk), .X(rd_data[3]));
    sg13g2_mux2_2 u_rd_data_mux_4 (.A0(low_pin[4]), .A1(high_pin[4]), .S(host_clk), .X(rd_data[4]));
    sg13g2_mux2_2 u_rd_data_mux_5 (.A0(low_pin[5]), .A1(high_pin[5]), .S(host_clk), .X(rd_data[5]));
    sg13g2_mux2_2 u_rd_data_mux_6 (.A0(low_pin[6]), .A1(high_pin[6]), .S(host_clk), .X(rd_data[6]));
    sg13g2_mux2_2 u_rd_data_mux_7 (.A0(low_pin[7]), .A1(high_pin[7]), .S(host_clk), .X(rd_data[7]));
    sg13g2_mux2_2 u_rd_valid_mux (.A0(low_valid), .A1(high_valid), .S(host_clk), .X(rd_valid));

    // rd_clk is the same mux with constant inputs, so it runs through reset.
    sg13g2_tiehi u_rd_clk_tie_high (.L_HI(clock_high));
    sg13g2_tielo u_rd_clk_tie_low (.L_LO(clock_low));
    sg13g2_mux2_2 u_rd_clk_mux (.A0(clock_low), .A1(clock_high), .S(host_clk), .X(rd_clk));

    // Ready and error

    reg  ready_level;
    reg  error_level;
    wire ready_synced;
    wire error_synced;

    // Registered on core_clk first, so that no decode glitch can cross.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ready_level <= 1'b0;
            error_level <= 1'b0;
        end else begin
            ready_level <= run_complete;
            error_level <= error_flag;
        end
    end

    sync_bit u_ready_sync (
        .clk   (host_clk),
        .rst_n (host_rst_n),
        .d     (ready_level),
        .q     (ready_synced)
    );

    sync_bit u_error_sync (
        .clk   (host_clk),
        .rst_n (host_rst_n),
        .d     (error_level),
        .q     (error_synced)
    );

    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            host_ready <= 1'b0;
            host_error <= 1'b0;
        end else begin
            host_ready <= ready_synced;
            host_error <= error_synced;
        end
    end

endmodule
