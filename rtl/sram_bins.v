// Bin memory: one 1024 x 32 two-port macro, reads on port A, writes on port B
module sram_bins (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        read,
    input  wire [9:0]  read_address,
    input  wire        write,
    input  wire [9:0]  write_address,
    input  wire [31:0] write_data,
    output wire [31:0] read_data
);

    wire        read_enable = read & ~test_mode;
    wire        write_enable = write & ~test_mode;
    wire [31:0] macro_read_data;
    wire [31:0] unused_port_b_data;

    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_enable),
        .A_WEN       (1'b0),
        .A_REN       (read_enable),
        .A_ADDR      (read_address),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        (32'hffffffff),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (write_enable),
        .B_WEN       (write_enable),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_port_b_data),
        .B_BM        (32'hffffffff),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (10'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // Read data register
    // It takes the macro's output with no logic in front, so the whole next
    // cycle is left for the muxes and the adder behind it. It loads only in
    // the cycle after a read and keeps the word until the next one, as the
    // macro's output does.
    // The gate must be placed at the macro's own clock tap. A gate higher in
    // the tree puts derate on both branches between the macro's clock and
    // this register, and leaves about 0.40 ns after the read, not 0.50 ns.
    reg        read_taken;
    reg [31:0] read_data_q;
    wire       read_data_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_taken <= 1'b0;
        else
            read_taken <= read_enable;
    end

    clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (read_taken | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always @(posedge read_data_clk)
        read_data_q <= macro_read_data;

    assign read_data = read_data_q;

    // The macro has no conflict handling, and a read and a write of one word
    // in one cycle leave the read undefined.
    always @(posedge clk) begin
        if (read_enable && write_enable)
            assert (read_address != write_address) else $error("sram_bins: read and write of word %0d in one cycle", read_address);
    end

endmodule
