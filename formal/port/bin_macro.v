// The single-port bin macro with one word of its array kept
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [9:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output reg  [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [9:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    // The harness drives the watched address and the word that a read of
    // any other address returns, so the array is not in the problem. Reads
    // and writes follow the kit's behavioural model with A_BIST_EN low.
    wire [9:0]  watched_address;
    wire [63:0] other_word;
    reg  [63:0] watched_word;

    wire [63:0] stored = (A_ADDR == watched_address) ? watched_word : other_word;
    wire [63:0] merged = (stored & ~A_BM) | (A_DIN & A_BM);
    wire        writes = A_MEN & A_WEN;
    wire        reads = A_MEN & A_REN;

    // A read with WEN high returns the word that it writes
    wire [63:0] read_result = writes ? merged : stored;

    always @(posedge A_CLK) begin
        if (writes & (A_ADDR == watched_address))
            watched_word <= merged;
        if (reads)
            A_DOUT <= read_result;
    end

endmodule
