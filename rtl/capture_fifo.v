// ADC capture: port registers on adc_clk and an eight-entry FIFO into core_clk.
// Every adc_clk edge takes one 35-bit word, and the core side hands each word
// on as a one-cycle word_valid, which next_valid and next_word announce a
// cycle ahead. Words enter the FIFO only once the core's
// reset release has crossed into adc_clk. That crossing takes up to four
// adc_clk edges after the core leaves reset, so words wait two extra stages
// on their way in, and the first word after reset is still delivered.
module capture_fifo (
    input  wire        adc_clk,
    input  wire        adc_rst_n,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire [15:0] adc_a,
    input  wire [15:0] adc_b,
    input  wire        adc_push,
    input  wire        adc_blank,
    input  wire        adc_mode,
    output wire        word_valid,
    output wire [34:0] word,
    output wire        next_valid,
    output wire [34:0] next_word
);

    reg  [34:0] port_word;
    reg         port_valid;
    reg  [34:0] early_word;
    reg         early_valid;
    reg  [34:0] late_word;
    reg         late_valid;
    wire        core_released;

    // Port registers
    always @(posedge adc_clk or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            port_word <= 35'd0;
            port_valid <= 1'b0;
        end else begin
            port_word <= {adc_mode, adc_blank, adc_push, adc_b, adc_a};
            port_valid <= 1'b1;
        end
    end

    // Hold for the reset-release crossing
    always @(posedge adc_clk or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            early_word <= 35'd0;
            early_valid <= 1'b0;
            late_word <= 35'd0;
            late_valid <= 1'b0;
        end else begin
            early_word <= port_word;
            early_valid <= port_valid;
            late_word <= early_word;
            late_valid <= early_valid;
        end
    end

    // The core's synchronized reset is the released flag.
    sync_bit u_core_released_sync (
        .clk   (adc_clk),
        .rst_n (adc_rst_n),
        .d     (core_rst_n),
        .q     (core_released)
    );

    // FIFO into core_clk
    gray_fifo #(
        .WIDTH (35)
    ) u_fifo (
        .write_clk          (adc_clk),
        .write_rst_n        (adc_rst_n),
        .scan_en            (scan_en),
        .write_enable       (late_valid & core_released),
        .write_data         (late_word),
        .write_read_pointer (),
        .read_clk           (core_clk),
        .read_rst_n         (core_rst_n),
        .read_take          (1'b1),
        .read_full          (),
        .read_valid         (word_valid),
        .read_data          (word),
        .read_next_valid    (next_valid),
        .read_next_data     (next_word)
    );

endmodule
