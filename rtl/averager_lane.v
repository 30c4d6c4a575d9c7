// The averager of one lane adds each corrected sample into its bin. A bin is
// read on port A of the macro for its half of the record, the data is kept
// beside the macro, and the sum is written on port B three steps after the
// read. Each read is set up a cycle before its step, because the data passes
// a register at the macro on its way here, and it lasts one cycle. The first
// averaged record of a run writes the sample without a read. Between runs the
// readout reads the bins through the same port A. The core gives the lane
// only the steps of averaged records, and each register group loads through
// a clock gate of its own.
module averager_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        step,
    input  wire        next_step,
    input  wire [15:0] error,
    input  wire        average_read,
    input  wire [10:0] read_word,
    input  wire        average_write,
    input  wire        average_first,
    input  wire [10:0] write_word,
    input  wire        readout_read,
    input  wire [10:0] readout_word,
    output wire [31:0] readout_data,
    output reg  [1:0]  bins_read,
    output reg  [9:0]  bins_read_address,
    output reg  [1:0]  bins_write,
    output reg  [9:0]  bins_write_address,
    output reg  [31:0] bins_write_data,
    input  wire [31:0] bins_read_data0,
    input  wire [31:0] bins_read_data1
);

    // Port A
    // The port opens for a readout read, in the cycle before a step, and to
    // end a read. read_half keeps the half of the last read for the data mux
    // until the port loads again. Every gate here also opens in reset, so
    // that a clock edge clears its registers even where the reset net has no
    // falling edge, as in simulation from a random start.
    reg  read_half;
    wire port_a_clk;

    clock_gate u_port_a_gate (
        .clk         (clk),
        .enable      (next_step | readout_read | (|bins_read) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (port_a_clk)
    );

    always @(posedge port_a_clk) begin
        if (!rst_n) begin
            bins_read <= 2'b00;
            bins_read_address <= 10'd0;
            read_half <= 1'b0;
        end else if (readout_read) begin
            bins_read <= {readout_word[10], ~readout_word[10]};
            bins_read_address <= readout_word[9:0];
            read_half <= readout_word[10];
        end else if (next_step) begin
            bins_read <= {2{average_read}} & {read_word[10], ~read_word[10]};
            bins_read_address <= read_word[9:0];
            read_half <= read_word[10];
        end else begin
            bins_read <= 2'b00;
        end
    end

    // Read data capture
    // The read data registers show the data of the port A read of two
    // cycles before and keep it until the next read. For averaging, that is
    // our word's data up to the cycle after the next step, so that cycle's
    // data is kept and the step after takes it either straight or from the
    // capture register. A readout takes the data in the third cycle after its
    // request.
    reg         step_last;
    reg  [1:0]  half_last;
    reg  [31:0] captured;
    reg  [31:0] bin_value;
    wire [31:0] read_data = half_last[1] ? bins_read_data1 : bins_read_data0;
    wire [31:0] capture_next = step_last ? read_data : captured;
    wire        capture_clk;
    wire        bin_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            half_last <= 2'b00;
        else
            half_last <= {half_last[0], read_half};
    end

    assign readout_data = read_data;

    // The capture cycle follows a step and can be a bubble, so the capture
    // register has its own gate, open in every step and in the cycle after.
    // Port B's write strobe shares it, and holds it open until it clears.
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (step | step_last | (|bins_write) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_last <= 1'b0;
            captured <= 32'd0;
        end else begin
            step_last <= step;
            captured <= capture_next;
        end
    end

    clock_gate u_bin_gate (
        .clk         (clk),
        .enable      (step | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (bin_clk)
    );

    always @(posedge bin_clk or negedge rst_n) begin
        if (!rst_n)
            bin_value <= 32'd0;
        else
            bin_value <= capture_next;
    end

    // Port B
    // The error moves with every word of every record, so the adder takes
    // it only for the words that it writes.
    wire [15:0] error_written = error & {16{average_write}};
    wire [31:0] error_wide = {{16{error_written[15]}}, error_written};
    wire        port_b_clk;

    clock_gate u_port_b_gate (
        .clk         (clk),
        .enable      ((step & average_write) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (port_b_clk)
    );

    always @(posedge port_b_clk) begin
        if (!rst_n) begin
            bins_write_address <= 10'd0;
            bins_write_data <= 32'd0;
        end else begin
            bins_write_address <= write_word[9:0];
            bins_write_data <= average_first ? error_wide : bin_value + error_wide;
        end
    end

    // The write strobe clears in the cycle after its step
    always @(posedge capture_clk) begin
        if (!rst_n)
            bins_write <= 2'b00;
        else if (step & average_write)
            bins_write <= {write_word[10], ~write_word[10]};
        else
            bins_write <= 2'b00;
    end

endmodule
