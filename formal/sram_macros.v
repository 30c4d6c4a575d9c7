// The kit's SRAM macros reduced to their output registers, with the word that
// a read returns driven by the harness
module RM_IHPSG13_1P_512x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output reg  [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM
);

    wire [31:0] memory_word;

    // A write with REN also set passes the new word through
    always @(posedge A_CLK)
        if (A_MEN & A_REN)
            A_DOUT <= A_WEN ? (memory_word & ~A_BM) | (A_DIN & A_BM) : memory_word;

endmodule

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

    wire [63:0] memory_word;

    // A write with REN also set passes the new word through, and a write
    // alone leaves the output as it was
    always @(posedge A_CLK)
        if (A_MEN & A_REN)
            A_DOUT <= A_WEN ? (memory_word & ~A_BM) | (A_DIN & A_BM) : memory_word;

endmodule

module RM_IHPSG13_2P_1024x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [9:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output reg  [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [9:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [9:0]  B_ADDR,
    input  wire [31:0] B_DIN,
    input  wire        B_DLY,
    output reg  [31:0] B_DOUT,
    input  wire [31:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [9:0]  B_BIST_ADDR,
    input  wire [31:0] B_BIST_DIN,
    input  wire [31:0] B_BIST_BM
);

    wire [31:0] memory_word;
    wire [31:0] memory_word_b;

    // Each port's output changes only on its own read
    always @(posedge A_CLK)
        if (A_MEN & A_REN)
            A_DOUT <= A_WEN ? (memory_word & ~A_BM) | (A_DIN & A_BM) : memory_word;

    always @(posedge B_CLK)
        if (B_MEN & B_REN)
            B_DOUT <= B_WEN ? (memory_word_b & ~B_BM) | (B_DIN & B_BM) : memory_word_b;

endmodule
