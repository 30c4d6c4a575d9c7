// Bin memory bins_a0 against a mutated copy, behind lane 0's averager
module bins_proof (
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
    input  wire [9:0]  readout_word,
    input  wire [63:0] memory_word
);

    // Core domain reset
    // rst_n is the pin, low at power-up over at least one rising clk edge,
    // where the comparison starts, and free after it. The synchronizer gives
    // the core its reset as on the chip with test_mode low.
    wire core_rst_n;
    reg  started = 1'b0;

    reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_sync_n (core_rst_n)
    );

    always @(posedge clk)
        if (!rst_n)
            started <= 1'b1;

    wire        bins_read;
    wire        bins_write;
    wire [9:0]  bins_address;
    wire [63:0] bins_write_data;
    wire [63:0] original_data;
    wire [63:0] mutant_data;

    // The averager takes the original's read data, which stands for both
    // copies as long as they agree.
    averager_lane u_averager (
        .clk (clk), .rst_n (core_rst_n), .scan_en (1'b0),
        .step (step), .next_step (next_step), .error (error),
        .average_read (average_read), .read_word (read_word),
        .average_write (average_write), .average_first (average_first), .write_word (write_word),
        .readout_read (readout_read), .readout_word (readout_word),
        .bins_read (bins_read), .bins_write (bins_write), .bins_address (bins_address),
        .bins_write_data (bins_write_data), .bins_read_data (original_data)
    );

    sram_bins original (
        .clk (clk), .rst_n (core_rst_n), .scan_en (1'b0), .test_mode (1'b0),
        .read (bins_read), .write (bins_write), .address (bins_address),
        .write_data (bins_write_data), .read_data (original_data)
    );

    sram_bins_mutant mutant (
        .clk (clk), .rst_n (core_rst_n), .scan_en (1'b0), .test_mode (1'b0),
        .read (bins_read), .write (bins_write), .address (bins_address),
        .write_data (bins_write_data), .read_data (mutant_data)
    );

    // Both macros return the same word for every read
    assign original.u_macro.memory_word = memory_word;
    assign mutant.u_macro.memory_word = memory_word;

    // Both copies stand for one macro, which powers up with one output word.
    // read_data is the wrapper's only output.
    always @* begin
        if (!started) begin
            assume (!rst_n);
            assume (original.u_macro.A_DOUT == mutant.u_macro.A_DOUT);
        end else begin
            assert (original_data == mutant_data);
        end
    end

endmodule
