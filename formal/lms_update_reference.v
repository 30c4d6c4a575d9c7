// Release 2.0's LMS update (rtl/lms_update.v at commit 6f0ad6c), module renamed: the reference of the exactness checks
// The LMS update keeps the tap weights of one lane and moves them on every
// sample of a blank record. Stage C4 adds the Booth partial products of
// e * t, the weight shifted left by mu with the rounding constant below it,
// and the sign-extension constant in one compressor tree. One 34-bit carry
// propagate add, a right shift by mu and an 18-bit clamp then give
// sat(w + ((e * t + R) >> mu)), because w * 2^mu has no bits below 2^mu.
module lms_update_reference #(
    parameter TAPS = 2
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               step,
    input  wire [TAPS*16-1:0] taps,
    input  wire [15:0]        error,
    input  wire               update,
    input  wire [3:0]         tap_step,
    output reg  [TAPS*18-1:0] weights
);

    // Each Booth row is sign extended by inverting its top bit and adding
    // -2^16 at its weight. The sum of those constants for all eight rows,
    // modulo 2^34, is this value.
    localparam [33:0] SIGN_CONSTANT = 34'h3aaab0000;

    // Template samples, named after the stage that takes them
    reg [TAPS*16-1:0] taps_c2;
    reg [TAPS*16-1:0] taps_c3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taps_c2 <= {TAPS*16{1'b0}};
            taps_c3 <= {TAPS*16{1'b0}};
        end else if (step) begin
            taps_c2 <= taps;
            taps_c3 <= taps_c2;
        end
    end

    // Booth recoding and the lane's copy of mu during C3
    reg  [TAPS*8-1:0] booth_negative;
    reg  [TAPS*8-1:0] booth_single;
    reg  [TAPS*8-1:0] booth_double;
    reg  [3:0]        tap_step_c4;
    wire [TAPS*8-1:0] negative_next;
    wire [TAPS*8-1:0] single_next;
    wire [TAPS*8-1:0] double_next;

    genvar tap;
    genvar digit;
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : gen_recode
            wire [16:0] sample_extended = {taps_c3[tap*16 +: 16], 1'b0};
            for (digit = 0; digit < 8; digit = digit + 1) begin : gen_digit
                wire [2:0] group = sample_extended[2*digit +: 3];
                assign negative_next[tap*8+digit] = group[2];
                assign single_next[tap*8+digit] = group[1] ^ group[0];
                assign double_next[tap*8+digit] = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            booth_negative <= {TAPS*8{1'b0}};
            booth_single <= {TAPS*8{1'b0}};
            booth_double <= {TAPS*8{1'b0}};
            tap_step_c4 <= 4'd0;
        end else if (step) begin
            booth_negative <= negative_next;
            booth_single <= single_next;
            booth_double <= double_next;
            tap_step_c4 <= tap_step;
        end
    end

    // Stage C4
    // The clamp tests the sum before the shift: w + g fits in 18 bits when
    // bits 33 down to 17 + mu of the sum all equal its sign.
    wire [33:0] rounding = (tap_step_c4 == 4'd0) ? 34'd0 : (34'd1 << (tap_step_c4 - 4'd1));
    wire [33:0] limit_mask = {34{1'b1}} << (6'd17 + {2'b00, tap_step_c4});
    wire [16:0] error_single = {error[15], error};
    wire [16:0] error_double = {error, 1'b0};
    wire [TAPS*18-1:0] weights_next;

    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : gen_update
            wire [17:0] weight = weights[tap*18 +: 18];
            wire [33:0] weight_row = ({{16{weight[17]}}, weight} << tap_step_c4) | rounding;
            wire [33:0] correction_row;
            wire [33:0] booth_rows [0:7];

            for (digit = 0; digit < 8; digit = digit + 1) begin : gen_row
                wire        negative = booth_negative[tap*8+digit];
                wire [16:0] magnitude = ({17{booth_single[tap*8+digit]}} & error_single) | ({17{booth_double[tap*8+digit]}} & error_double);
                wire [16:0] row_bits = magnitude ^ {17{negative}};
                assign booth_rows[digit] = {17'd0, ~row_bits[16], row_bits[15:0]} << (2*digit);
                assign correction_row[2*digit] = negative;
                assign correction_row[2*digit+1] = 1'b0;
            end

            assign correction_row[33:16] = SIGN_CONSTANT[33:16];

            wire [33:0] total = booth_rows[0] + booth_rows[1] + booth_rows[2] + booth_rows[3]
                              + booth_rows[4] + booth_rows[5] + booth_rows[6] + booth_rows[7]
                              + correction_row + weight_row;

            wire [17:0] shifted = total[{2'b00, tap_step_c4} +: 18];
            wire        overflow = |((total ^ {34{total[33]}}) & limit_mask);
            wire [17:0] limit = total[33] ? 18'h20000 : 18'h1ffff;
            assign weights_next[tap*18 +: 18] = overflow ? limit : shifted;
        end
    endgenerate

    // Weight bank
    // The gate also opens in reset, so that a clock edge clears the bank even
    // where the reset net has no falling edge, as in simulation from a random
    // start.
    wire weight_clk;

    clock_gate u_weight_gate (
        .clk         (clk),
        .enable      ((step & update) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
    );

    always @(posedge weight_clk or negedge rst_n) begin
        if (!rst_n)
            weights <= {TAPS*18{1'b0}};
        else
            weights <= weights_next;
    end

endmodule
