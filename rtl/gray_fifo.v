// Eight-entry FIFO between two clocks, with Gray-coded pointers.
// Each entry is a row of flip-flops on its own gated copy of the write clock,
// so a write needs no data mux. The pointers cross through sync_bit pairs.
// The read side keeps one output register, which refills from the FIFO
// whenever it is empty or being taken, so a reader that takes every cycle
// sees read_valid for exactly one cycle per word. read_full tells a reader
// that all eight entries are written behind the output register, and
// read_next_valid and read_next_data show what the output register takes at
// the next edge.
module gray_fifo #(
    parameter WIDTH = 32
) (
    input  wire             write_clk,
    input  wire             write_rst_n,
    input  wire             scan_en,
    input  wire             write_enable,
    input  wire [WIDTH-1:0] write_data,
    output wire [3:0]       write_read_pointer,
    input  wire             read_clk,
    input  wire             read_rst_n,
    input  wire             read_take,
    output wire             read_full,
    output reg              read_valid,
    output reg  [WIDTH-1:0] read_data,
    output wire             read_next_valid,
    output wire [WIDTH-1:0] read_next_data
);

    reg  [3:0] write_pointer;
    reg  [3:0] write_gray;
    wire [3:0] write_pointer_next;
    wire [3:0] read_gray_synced;
    wire       write_full;
    wire       write_accept;
    reg  [3:0] read_pointer;
    reg  [3:0] read_gray;
    wire [3:0] read_pointer_next;
    wire [3:0] write_gray_synced;
    wire       read_empty;
    wire       read_free;
    wire       read_load;

    // Write pointer

    assign write_pointer_next = write_pointer + 4'd1;
    assign write_full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
    assign write_accept = write_enable & ~write_full;

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer <= 4'd0;
            write_gray <= 4'd0;
        end else if (write_accept) begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
        end
    end

    // Read pointer in binary, for a writer that counts its own credit
    assign write_read_pointer[3] = read_gray_synced[3];
    assign write_read_pointer[2] = write_read_pointer[3] ^ read_gray_synced[2];
    assign write_read_pointer[1] = write_read_pointer[2] ^ read_gray_synced[1];
    assign write_read_pointer[0] = write_read_pointer[1] ^ read_gray_synced[0];

    // Storage
    wire [WIDTH-1:0] entry_data [0:7];

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
            localparam [2:0] INDEX = entry;
            wire            entry_clk;
            reg [WIDTH-1:0] data;

            clock_gate u_gate (
                .clk         (write_clk),
                .enable      (write_accept & (write_pointer[2:0] == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk or negedge write_rst_n) begin
                if (!write_rst_n)
                    data <= {WIDTH{1'b0}};
                else
                    data <= write_data;
            end

            assign entry_data[entry] = data;
        end
    endgenerate

    // Pointer synchronizers
    sync_bit u_write_sync_0 (.clk(read_clk), .rst_n(read_rst_n), .d(write_gray[0]), .q(write_gray_synced[0]));
    sync_bit u_write_sync_1 (.clk(read_clk), .rst_n(read_rst_n), .d(write_gray[1]), .q(write_gray_synced[1]));
    sync_bit u_write_sync_2 (.clk(read_clk), .rst_n(read_rst_n), .d(write_gray[2]), .q(write_gray_synced[2]));
    sync_bit u_write_sync_3 (.clk(read_clk), .rst_n(read_rst_n), .d(write_gray[3]), .q(write_gray_synced[3]));

    sync_bit u_read_sync_0 (.clk(write_clk), .rst_n(write_rst_n), .d(read_gray[0]), .q(read_gray_synced[0]));
    sync_bit u_read_sync_1 (.clk(write_clk), .rst_n(write_rst_n), .d(read_gray[1]), .q(read_gray_synced[1]));
    sync_bit u_read_sync_2 (.clk(write_clk), .rst_n(write_rst_n), .d(read_gray[2]), .q(read_gray_synced[2]));
    sync_bit u_read_sync_3 (.clk(write_clk), .rst_n(write_rst_n), .d(read_gray[3]), .q(read_gray_synced[3]));

    // Read pointer and output register
    assign read_pointer_next = read_pointer + 4'd1;
    assign read_empty = (read_gray == write_gray_synced);
    assign read_full = (write_gray_synced == {~read_gray[3:2], read_gray[1:0]});
    assign read_free = ~read_valid | read_take;
    assign read_load = read_free & ~read_empty;
    assign read_next_valid = read_free ? ~read_empty : read_valid;
    assign read_next_data = read_load ? entry_data[read_pointer[2:0]] : read_data;

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer <= 4'd0;
            read_gray <= 4'd0;
        end else if (read_load) begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ {1'b0, read_pointer_next[3:1]};
        end
    end

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n)
            read_valid <= 1'b0;
        else
            read_valid <= read_next_valid;
    end

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n)
            read_data <= {WIDTH{1'b0}};
        else
            read_data <= read_next_data;
    end

endmodule
