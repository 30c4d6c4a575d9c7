// The canceller of one lane predicts the pulser's ringing from the record's
// template and the tap weights, and subtracts the prediction and the tracked
// baseline from the sample. Stage T takes the lane's template half, C1 forms
// the products, C2 the rounded prediction and the residual, and C3 the
// saturated error and, inside the quiet window, the new baseline. The core
// gives the canceller only the steps of words that it has work for, and every
// pipeline register sits behind a clock gate that opens on those steps.
module canceller #(
    parameter TAPS = 2,
    parameter LANE = 0
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 step,
    input  wire [7:0]           sample_code,
    input  wire [15:0]          template_word0,
    input  wire [15:0]          template_word1,
    input  wire                 template_mode,
    input  wire                 template_valid,
    input  wire [15:0]          partner_sample,
    input  wire                 quiet,
    input  wire [3:0]           baseline_step,
    input  wire [TAPS*18-1:0]   weights,
    output wire [15:0]          own_sample,
    output wire [TAPS*16-1:0]   taps,
    output reg  [15:0]          error,
    output wire [15:0]          error_next
);

    localparam RESIDUAL_WIDTH = (TAPS == 1) ? 18 : 19;
    localparam DIFFERENCE_WIDTH = RESIDUAL_WIDTH + 1;

    // Pipeline clock
    // The gate also opens in reset, so that a clock edge clears the
    // registers even where the reset net has no falling edge, as in
    // simulation from a random start.
    wire step_clk;

    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    // Sample codes, named after the stage that takes them
    reg [7:0] code_read;
    reg [7:0] code_t;
    reg [7:0] code_c1;
    reg [7:0] code_c2;

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_read <= 8'd0;
            code_t <= 8'd0;
            code_c1 <= 8'd0;
            code_c2 <= 8'd0;
        end else begin
            code_read <= sample_code;
            code_t <= code_read;
            code_c1 <= code_t;
            code_c2 <= code_c1;
        end
    end

    // Template capture
    // The read register shows a word's data again in every cycle until the
    // next step, so the data belongs to our word only in the cycle after a
    // step.
    // We keep that cycle's data, and stage T takes it either straight or,
    // after a bubble, from the capture register.
    // That cycle can be a bubble, so these registers have a gate of their
    // own, open in every step and in the cycle after it.
    reg         step_last;
    reg  [15:0] template_capture;
    wire [15:0] template_read = template_mode ? template_word1 : template_word0;
    wire [15:0] capture_next = step_last ? template_read : template_capture;
    wire        capture_clk;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (step | step_last | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_last <= 1'b0;
            template_capture <= 16'd0;
        end else begin
            step_last <= step;
            template_capture <= capture_next;
        end
    end

    // Stage T
    // The word before a record's first word has t = 0, so the history
    // registers start every record at zero.
    reg [15:0] own_current;

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n)
            own_current <= 16'd0;
        else
            own_current <= template_valid ? capture_next : 16'd0;
    end

    assign own_sample = own_current;
    assign taps[15:0] = own_current;

    generate
        if (TAPS > 1 && LANE == 1) begin : gen_partner_current
            assign taps[31:16] = partner_sample;
        end
        if (TAPS > 1 && LANE == 0) begin : gen_partner_previous
            reg [15:0] partner_previous;

            always @(posedge step_clk or negedge rst_n) begin
                if (!rst_n)
                    partner_previous <= 16'd0;
                else
                    partner_previous <= partner_sample;
            end

            assign taps[31:16] = partner_previous;
        end
        if (TAPS > 2) begin : gen_own_previous
            reg [15:0] own_previous;

            always @(posedge step_clk or negedge rst_n) begin
                if (!rst_n)
                    own_previous <= 16'd0;
                else
                    own_previous <= own_current;
            end

            assign taps[47:32] = own_previous;
        end
    endgenerate

    // Stage C1
    reg  [TAPS*34-1:0] products;
    wire [TAPS*34-1:0] products_next;

    genvar tap;
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : gen_product
            wire signed [17:0] weight = weights[tap*18 +: 18];
            wire signed [15:0] sample = taps[tap*16 +: 16];
            wire signed [33:0] product = weight * sample;
            assign products_next[tap*34 +: 34] = product;
        end
    endgenerate

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n)
            products <= {TAPS*34{1'b0}};
        else
            products <= products_next;
    end

    // Stage C2
    // x - ((p + 2^15) >> 16) equals (x * 2^16 - p + 2^15 - 1) >> 16, and -p is
    // the sum of the inverted products plus TAPS. The prediction and the
    // residual so take one carry network instead of two in a row.
    integer i;
    reg [RESIDUAL_WIDTH+15:0] residual_sum;
    wire signed [RESIDUAL_WIDTH-1:0] sample_value = {{RESIDUAL_WIDTH-15{~code_c2[7]}}, code_c2[6:0], 8'd0};

    always @(*) begin
        residual_sum = {sample_value, 16'd0} + 32767 + TAPS;
        for (i = 0; i < TAPS; i = i + 1)
            residual_sum = residual_sum + ~{{RESIDUAL_WIDTH-18{products[i*34+33]}}, products[i*34 +: 34]};
    end

    wire signed [RESIDUAL_WIDTH-1:0] residual_next = residual_sum[RESIDUAL_WIDTH+15:16];

    reg signed [RESIDUAL_WIDTH-1:0] residual;
    reg        [3:0]                baseline_step_c3;

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            residual <= {RESIDUAL_WIDTH{1'b0}};
            baseline_step_c3 <= 4'd0;
        end else begin
            residual <= residual_next;
            baseline_step_c3 <= baseline_step;
        end
    end

    // Stage C3 error
    // (b + 2^14) >> 15 equals b[30:15] + b[14], so the subtraction of the
    // rounded baseline is one add of the inverted high part with carry ~b[14].
    reg  [30:0] baseline;
    wire [DIFFERENCE_WIDTH-1:0] baseline_high = {{DIFFERENCE_WIDTH-16{baseline[30]}}, baseline[30:15]};
    wire [DIFFERENCE_WIDTH-1:0] residual_wide = {{DIFFERENCE_WIDTH-RESIDUAL_WIDTH{residual[RESIDUAL_WIDTH-1]}}, residual};
    wire [DIFFERENCE_WIDTH-1:0] difference = residual_wide + ~baseline_high + {{DIFFERENCE_WIDTH-1{1'b0}}, ~baseline[14]};

    wire difference_high_ones = &difference[DIFFERENCE_WIDTH-1:15];
    wire difference_high_zeros = ~|difference[DIFFERENCE_WIDTH-1:15];
    wire difference_overflow = ~(difference_high_ones | difference_high_zeros);
    wire [15:0] error_limit = difference[DIFFERENCE_WIDTH-1] ? 16'h8000 : 16'h7fff;
    assign error_next = difference_overflow ? error_limit : difference[15:0];

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n)
            error <= 16'd0;
        else
            error <= error_next;
    end

    // Stage C3 baseline
    // The shift 15 - kb is the inverse of kb in four bits. The gate also
    // opens in reset, so that a clock edge clears the bank even where the
    // reset net has no falling edge, as in simulation from a random start.
    wire [30:0] error_wide = {{15{error_next[15]}}, error_next};
    wire [30:0] error_scaled = error_wide << (~baseline_step_c3);
    wire [31:0] baseline_sum = {baseline[30], baseline} + {error_scaled[30], error_scaled};
    wire        baseline_overflow = baseline_sum[31] ^ baseline_sum[30];
    wire [30:0] baseline_limit = baseline_sum[31] ? 31'h40000000 : 31'h3fffffff;
    wire [30:0] baseline_next = baseline_overflow ? baseline_limit : baseline_sum[30:0];

    wire baseline_clk;

    clock_gate u_baseline_gate (
        .clk         (clk),
        .enable      ((step & quiet) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (baseline_clk)
    );

    always @(posedge baseline_clk or negedge rst_n) begin
        if (!rst_n)
            baseline <= 31'd0;
        else
            baseline <= baseline_next;
    end

endmodule
