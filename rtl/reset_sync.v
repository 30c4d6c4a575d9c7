// Reset synchronizer: asserts at once, releases on the second clock edge
module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan takes the reset from the pin. The bypass is one kit mux, so the
    // reset runs through a single known cell rather than a gate form that
    // synthesis picks, and timing holds it by case analysis on test_mode.
    sg13g2_mux2_1 u_bypass (
        .A0 (stage2),
        .A1 (rst_n),
        .S  (test_mode),
        .X  (rst_sync_n)
    );

endmodule
