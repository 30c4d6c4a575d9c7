// Release 2.0's LMS update behind the canceller's error register, beside the
// LMS update of rtl/ on the same inputs
module lms_compare #(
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
    output wire [TAPS*18-1:0] weights,
    output wire [TAPS*18-1:0] reference_weights
);

    reg [15:0] error;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            error <= 16'd0;
        else if (step)
            error <= error_next;
    end

    lms_update_reference #(.TAPS (TAPS)) reference (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step (step), .taps (taps),
        .error (error), .update (update), .tap_step (tap_step), .weights (reference_weights)
    );

    lms_update #(.TAPS (TAPS)) dut (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step (step), .taps (taps),
        .error_next (error_next), .update (update), .tap_step (tap_step), .weights (weights)
    );

`ifdef FORMAL
    // Strengthening for the induction
    // Both copies hold the same taps and Booth digits, and each tap's scaled
    // error and the rounding bit follow from the reference's error and mu.
    wire [30:0] error_scaled = {{15{error[15]}}, error} << (~reference.tap_step_c4);
    wire held =
        (dut.taps_c2 == reference.taps_c2) &
        (dut.taps_c3 == reference.taps_c3) &
        (dut.booth_negative == reference.booth_negative) &
        (dut.booth_single == reference.booth_single) &
        (dut.booth_double == reference.booth_double) &
        (dut.error_c4 == {TAPS{error_scaled}}) &
        (dut.rounding_c4 == |reference.tap_step_c4);

    // The reset is low over the first rising edge, and the copies are
    // compared from that edge on.
    reg reset_edge = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            reset_edge <= 1'b1;

`ifdef STEP_CUT
    // The script cuts the new weights of both copies. The step proofs
    // (lms_step.sby) show at every mu that they agree whenever the digits,
    // the scaled errors, the rounding bit and the weights agree.
    always @*
        if (held && weights == reference_weights)
            assume (dut.weights_next == reference.weights_next);
`endif

    // Scan shift is not function. From release 3.1 the update's pipeline
    // gate opens on scan_en, as every clock gate does, where release 2.0's
    // copy held on its step mux, so the copies are compared with scan_en low.
    always @*
        assume (!scan_en);

    always @* begin
        if (!reset_edge) begin
            assume (!rst_n);
        end else begin
            assert (held);
            assert (weights == reference_weights);
        end
    end
`endif

endmodule
