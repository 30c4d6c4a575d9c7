// The averager of one lane adds each corrected sample into its bin. Word j
// of the single-port macro holds bins 2j and 2j + 1: it is read at the step
// that brings bin 2j to C4 and written back, with both errors added, in the
// cycle after the step that follows bin 2j + 1. Reads take the port first,
// and a write that meets one goes a cycle later. The first averaged record
// of a run writes the errors without a read, and the readout reads words
// through the same port between runs.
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
    input  wire [9:0]  readout_word,
    output reg         bins_read,
    output reg         bins_write,
    output reg  [9:0]  bins_address,
    output reg  [63:0] bins_write_data,
    input  wire [63:0] bins_read_data
);

    // Errors of a bin pair
    // pair_open holds from the odd bin's step to the next step, which sums
    // the pair. Every gate here also opens in reset, so that a clock edge
    // clears its registers even where the reset net has no falling edge, as
    // in simulation from a random start.
    wire        takes_low = step & average_write & ~write_word[0];
    wire        takes_high = step & average_write & write_word[0];
    reg  [15:0] error_low;
    reg  [15:0] error_high;
    reg  [9:0]  write_address;
    reg         write_first;
    reg         pair_open;
    wire        low_clk;
    wire        high_clk;

    clock_gate u_low_gate (
        .clk         (clk),
        .enable      (takes_low | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    always @(posedge low_clk or negedge rst_n) begin
        if (!rst_n)
            error_low <= 16'd0;
        else
            error_low <= error;
    end

    clock_gate u_high_gate (
        .clk         (clk),
        .enable      (takes_high | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    always @(posedge high_clk or negedge rst_n) begin
        if (!rst_n) begin
            error_high <= 16'd0;
            write_address <= 10'd0;
            write_first <= 1'b0;
        end else begin
            error_high <= error;
            write_address <= write_word[10:1];
            write_first <= average_first;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pair_open <= 1'b0;
        else if (step)
            pair_open <= takes_high;
    end

    // Write data
    // The word read at the even bin's step reaches read_data_q two cycles
    // later, at the latest in the summing step, and the next read replaces
    // it only a cycle after that step.
    wire        sums = step & pair_open;
    wire [31:0] low_wide = {{16{error_low[15]}}, error_low};
    wire [31:0] high_wide = {{16{error_high[15]}}, error_high};
    wire [63:0] stored = bins_read_data & {64{~write_first}};
    wire        write_data_clk;

    clock_gate u_write_data_gate (
        .clk         (clk),
        .enable      (sums | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (write_data_clk)
    );

    always @(posedge write_data_clk) begin
        if (!rst_n)
            bins_write_data <= 64'd0;
        else
            bins_write_data <= {stored[63:32] + high_wide, stored[31:0] + low_wide};
    end

    // Port
    // Decided at every edge for the next cycle, never from the gap between
    // records. A write held back by a read goes in the cycle after, which
    // holds no read, because reads come only with even bins and the readout
    // starts only once the writes are done.
    wire read_next = readout_read | (next_step & average_read & ~read_word[0]);
    reg  write_waiting;
    wire write_due = sums | write_waiting;
    wire port_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_waiting <= 1'b0;
        else
            write_waiting <= write_due & read_next;
    end

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (read_next | write_due | bins_read | bins_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        if (!rst_n) begin
            bins_read <= 1'b0;
            bins_write <= 1'b0;
            bins_address <= 10'd0;
        end else if (readout_read) begin
            bins_read <= 1'b1;
            bins_write <= 1'b0;
            bins_address <= readout_word;
        end else if (read_next) begin
            bins_read <= 1'b1;
            bins_write <= 1'b0;
            bins_address <= read_word[10:1];
        end else if (write_due) begin
            bins_read <= 1'b0;
            bins_write <= 1'b1;
            bins_address <= write_address;
        end else begin
            bins_read <= 1'b0;
            bins_write <= 1'b0;
        end
    end

endmodule
