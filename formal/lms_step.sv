// One update step of the LMS update against release 2.0's at a fixed mu,
// with every register of both copies cut free
module lms_step #(
    parameter TAPS = 2,
    parameter MU = 0
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               step,
    input  wire [TAPS*16-1:0] taps,
    input  wire [15:0]        error_next,
    input  wire [15:0]        error,
    input  wire               update,
    input  wire [3:0]         tap_step
);

    localparam SHIFT = 15 - MU;

    wire [TAPS*18-1:0] weights;
    wire [TAPS*18-1:0] reference_weights;

    lms_update_reference #(.TAPS (TAPS)) reference (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step (step), .taps (taps),
        .error (error), .update (update), .tap_step (tap_step), .weights (reference_weights)
    );

    lms_update #(.TAPS (TAPS)) dut (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step (step), .taps (taps),
        .error_next (error_next), .update (update), .tap_step (tap_step), .weights (weights)
    );

    // Registers as the sequential proof holds them
    wire [3:0]  mu = reference.tap_step_c4;
    wire [30:0] error_scaled = {{15{error[15]}}, error} << (~mu);

    always @* begin
        assume (mu == MU);
        assume (dut.booth_negative == reference.booth_negative);
        assume (dut.booth_single == reference.booth_single);
        assume (dut.booth_double == reference.booth_double);
        assume (dut.error_c4 == {TAPS{error_scaled}});
        assume (dut.rounding_c4 == |mu);
        assume (weights == reference_weights);
    end

    // Booth rows
    // Row i of the new form is row i of release 2.0 shifted left by 15 - mu,
    // plus the ones that the inversion of a negative row leaves below the
    // shift and the difference of the two sign-extension constants.
    genvar tap;
    genvar row;
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : gen_tap
            for (row = 0; row < 8; row = row + 1) begin : gen_row
                wire        negative = dut.booth_negative[tap*8+row];
                wire [46:0] actual = dut.gen_update[tap].booth_rows[row];
                wire [33:0] reference_row = reference.gen_update[tap].booth_rows[row];
                wire [16:0] digit_row = reference_row[2*row +: 17];
                wire [46:0] offset = ((negative ? (47'd1 << SHIFT) - 47'd1 : 47'd0)
                                      + (47'd1 << 31) - (47'd1 << (16 + SHIFT))) << (2*row);
                wire        held = (reference_row == ({17'd0, digit_row} << (2*row)))
                                 & (actual == (({30'd0, digit_row} << (SHIFT + 2*row)) + offset));
`ifdef ROWS
                always @* assert (held);
`elsif SUM
                always @* assume (held);
`endif
            end

            // Sums
            // The new sum is release 2.0's times 2^(15 - mu), and no bit of
            // it is lost in 47 bits. At mu 0 and 1 that rests on the range of
            // the sum, which the clamp needs.
            wire [33:0] reference_total = reference.gen_update[tap].total;
            wire [46:0] reference_wide = {{13{reference_total[33]}}, reference_total};
            wire [46:0] scaled_total = reference_wide << SHIFT;
            wire        total_held = (dut.gen_update[tap].total == scaled_total)
                                   & (($signed(scaled_total) >>> SHIFT) == $signed(reference_wide));
`ifdef SUM
            always @* assert (total_held);
`elsif CLAMP
            always @* assume (total_held);
`endif
        end
    endgenerate

`ifdef CLAMP
    always @* assert (dut.weights_next == reference.weights_next);
`endif

endmodule
