// The averager of one lane adds each corrected sample into its bin. A bin is
// read on port A of the macro for its half of the record, the data is kept
// beside the macro, and the sum is written on port B three steps after the
// read. Each read is set up a cycle before its step, because the data passes
// a register at the macro on its way here. The first averaged record of a
// run writes the sample without a read. Between runs the readout reads the
// bins through the same port A.
module averager_lane (
    input  wire        clk,
    input  wire        rst_n,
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
    // An averaging read is held through bubbles and read again in every
    // cycle, while a readout read lasts one cycle.
    reg readout_owner;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            readout_owner <= 1'b0;
        else if (readout_read)
            readout_owner <= 1'b1;
        else if (next_step)
            readout_owner <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bins_read <= 2'b00;
            bins_read_address <= 10'd0;
        end else if (readout_read) begin
            bins_read <= {readout_word[10], ~readout_word[10]};
            bins_read_address <= readout_word[9:0];
        end else if (next_step) begin
            bins_read <= {2{average_read}} & {read_word[10], ~read_word[10]};
            bins_read_address <= read_word[9:0];
        end else if (readout_owner) begin
            bins_read <= 2'b00;
        end
    end

    // Read data capture
    // The read data registers show the data of the port A read of two
    // cycles before. For averaging, that is our word's data in the cycle
    // after a step, so that cycle's data is kept and the next step takes it
    // either straight or from the capture register. A readout takes the data
    // in the third cycle after its request.
    reg         step_last;
    reg  [1:0]  half_last;
    reg  [31:0] captured;
    reg  [31:0] bin_value;
    wire [31:0] read_data = half_last[1] ? bins_read_data1 : bins_read_data0;
    wire [31:0] capture_next = step_last ? read_data : captured;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_last <= 1'b0;
            half_last <= 2'b00;
            captured <= 32'd0;
        end else begin
            step_last <= step;
            half_last <= {half_last[0], bins_read[1]};
            captured <= capture_next;
        end
    end

    assign readout_data = read_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bin_value <= 32'd0;
        else if (step)
            bin_value <= capture_next;
    end

    // Port B
    wire [31:0] error_wide = {{16{error[15]}}, error};

    always @(posedge clk) begin
        if (!rst_n) begin
            bins_write <= 2'b00;
            bins_write_address <= 10'd0;
            bins_write_data <= 32'd0;
        end else if (step & average_write) begin
            bins_write <= {write_word[10], ~write_word[10]};
            bins_write_address <= write_word[9:0];
            bins_write_data <= average_first ? error_wide : bin_value + error_wide;
        end else begin
            bins_write <= 2'b00;
        end
    end

endmodule
