// Bin memory of one lane: one 1024 x 64 single-port macro
module sram_bins (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        read,
    input  wire        write,
    input  wire [9:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    wire        read_enable = read & ~test_mode;
    wire        write_enable = write & ~test_mode;
    wire [63:0] macro_read_data;

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_enable | write_enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Read data register
    // It takes the macro's output with no logic in front, so the whole next
    // cycle is left for the muxes and the adders behind it. It loads only in
    // the cycle after a read and keeps the word until the next one, as the
    // macro's output does.
    // The gate must be placed at the macro's own clock tap. A gate higher in
    // the tree puts derate on both branches between the macro's clock and
    // this register, and leaves about 0.40 ns after the read, not 0.50 ns.
    reg        read_taken;
    reg [63:0] read_data_q;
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

    // With A_REN and A_WEN high together the macro writes through, so a read
    // in the cycle of a write returns the new word. The check runs on the
    // falling edge, which sees the port as the next rising edge does,
    // because from a random start the port registers can hold both enables
    // until their first rising edge.
    always @(negedge clk) begin
        if (read_enable)
            assert (!write_enable) else $error("sram_bins: read and write of word %0d in one cycle", address);
    end

endmodule
