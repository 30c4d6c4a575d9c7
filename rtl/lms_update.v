// The LMS update keeps the tap weights of one lane and moves them on every
// sample of a blank record. In C3 each tap takes its own copy of the error
// shifted left by 15 - mu. Stage C4 then adds the Booth rows of that copy
// times t, the weight times 2^15 and the rounding bit 2^14 in one tree, and
// keeps bits 15 and up, which is sat(w + ((e * t + R) >> mu)) exactly. The
// core gives the update only the steps of blank records that adapt, and its
// pipeline registers load through a clock gate that opens on those steps.
module lms_update #(
    parameter TAPS = 2
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               step,
    input  wire [TAPS*16-1:0] taps,
    input  wire [15:0]        error_next,
    input  wire               update,
    input  wire [3:0]         tap_step,
    output reg  [TAPS*18-1:0] weights
);

    // Each Booth row is sign extended by inverting its top bit and adding
    // -2^31 at its weight. The sum of those constants for all eight rows,
    // modulo 2^47, is this value.
    localparam [46:0] SIGN_CONSTANT = 47'h555580000000;

    // Pipeline clock
    // The gate also opens in reset, so that a clock edge clears the
    // registers even where the reset net has no falling edge.
    wire step_clk;

    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    // Template samples, named after the stage that takes them
    reg [TAPS*16-1:0] taps_c2;
    reg [TAPS*16-1:0] taps_c3;

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            taps_c2 <= {TAPS*16{1'b0}};
            taps_c3 <= {TAPS*16{1'b0}};
        end else begin
            taps_c2 <= taps;
            taps_c3 <= taps_c2;
        end
    end

    // Booth recoding, the scaled error and the rounding bit during C3
    // The shift by 15 - mu is the inverse of mu in four bits. Each tap keeps
    // its own copy of the scaled error, so that no error bit drives the rows
    // of both taps.
    reg  [TAPS*8-1:0]  booth_negative;
    reg  [TAPS*8-1:0]  booth_single;
    reg  [TAPS*8-1:0]  booth_double;
    reg  [TAPS*31-1:0] error_c4;
    reg                rounding_c4;
    wire [TAPS*8-1:0]  negative_next;
    wire [TAPS*8-1:0]  single_next;
    wire [TAPS*8-1:0]  double_next;
    wire [30:0]        error_wide = {{15{error_next[15]}}, error_next};
    wire [30:0]        error_scaled = error_wide << (~tap_step);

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

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            booth_negative <= {TAPS*8{1'b0}};
            booth_single <= {TAPS*8{1'b0}};
            booth_double <= {TAPS*8{1'b0}};
            error_c4 <= {TAPS*31{1'b0}};
            rounding_c4 <= 1'b0;
        end else begin
            booth_negative <= negative_next;
            booth_single <= single_next;
            booth_double <= double_next;
            error_c4 <= {TAPS{error_scaled}};
            rounding_c4 <= |tap_step;
        end
    end

    // Stage C4
    // The sum is below 2^46 in size, so bits 46 down to 15 hold the shifted
    // value, and it fits in 18 bits when bits 46 down to 32 are all equal.
    wire [TAPS*18-1:0] weights_next;

    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : gen_update
            wire [17:0] weight = weights[tap*18 +: 18];
            wire [30:0] error_tap = error_c4[tap*31 +: 31];
            wire [31:0] error_single = {error_tap[30], error_tap};
            wire [31:0] error_double = {error_tap, 1'b0};
            wire [46:0] weight_row = {{14{weight[17]}}, weight, 15'd0} | {32'd0, rounding_c4, 14'd0};
            wire [46:0] correction_row;
            wire [46:0] booth_rows [0:7];

            for (digit = 0; digit < 8; digit = digit + 1) begin : gen_row
                wire        negative = booth_negative[tap*8+digit];
                wire [31:0] magnitude = ({32{booth_single[tap*8+digit]}} & error_single) | ({32{booth_double[tap*8+digit]}} & error_double);
                wire [31:0] row_bits = magnitude ^ {32{negative}};
                assign booth_rows[digit] = {15'd0, ~row_bits[31], row_bits[30:0]} << (2*digit);
                assign correction_row[2*digit] = negative;
                assign correction_row[2*digit+1] = 1'b0;
            end

            assign correction_row[46:16] = SIGN_CONSTANT[46:16];

            wire [46:0] total = booth_rows[0] + booth_rows[1] + booth_rows[2] + booth_rows[3]
                              + booth_rows[4] + booth_rows[5] + booth_rows[6] + booth_rows[7]
                              + correction_row + weight_row;

            wire        overflow = ~(&total[46:32] | ~|total[46:32]);
            wire [17:0] limit = total[46] ? 18'h20000 : 18'h1ffff;
            assign weights_next[tap*18 +: 18] = overflow ? limit : total[32:15];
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
