// Kit cells of the host link's readout pins, after their Liberty functions

module sg13g2_tielo (
    output wire L_LO
);

    assign L_LO = 1'b0;

endmodule

module sg13g2_tiehi (
    output wire L_HI
);

    assign L_HI = 1'b1;

endmodule

module sg13g2_mux2_1 (
    input  wire A0,
    input  wire A1,
    input  wire S,
    output wire X
);

    assign X = S ? A1 : A0;

endmodule

module sg13g2_mux2_2 (
    input  wire A0,
    input  wire A1,
    input  wire S,
    output wire X
);

    assign X = S ? A1 : A0;

endmodule
