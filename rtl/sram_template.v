// Template memory: one 512 x 32 single-port macro
module sram_template (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        read,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [31:0] write_data,
    input  wire [31:0] write_mask,
    output wire [31:0] read_data
);

    // Control registers
    // These drive the macro pins, so they take rst_n synchronously and a
    // reset can never move a pin inside the macro's setup and hold window.
    // Data and mask go to the macro as they come, so the caller holds them
    // for the cycle after it raises write, when the macro takes them.
    reg       read_q;
    reg       write_q;
    reg [8:0] address_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_q <= 1'b0;
            write_q <= 1'b0;
            address_q <= 9'd0;
        end else begin
            read_q <= read;
            write_q <= write;
            address_q <= address;
        end
    end

    wire read_enable = read_q & ~test_mode;
    wire write_enable = write_q & ~test_mode;
    wire [31:0] macro_read_data;

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_enable | write_enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (address_q),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // Read data register
    // It takes the macro's output with no logic in front. It loads only in
    // the cycle after a read and keeps the word until the next one, as the
    // macro's output does, since a write leaves the output as it was. The
    // gate is placed at the macro's own clock tap.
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

    // Read and write never share a cycle
    always @(posedge clk) begin
        if (rst_n && read_enable)
            assert (!write_enable) else $error("sram_template: read and write in one cycle");
    end

endmodule
