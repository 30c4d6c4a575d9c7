// Access cycles of the SRAM macros' ports, for scripts/sram_energy.py
`timescale 1ns/1ps

module sram_port_count #(
    parameter string PORT = "A",
    parameter int    ADDRESS_WIDTH = 10
) (
    input wire                     clk,
    input wire                     men,
    input wire                     wen,
    input wire                     ren,
    input wire [ADDRESS_WIDTH-1:0] address
);

    longint kinds [0:7];
    longint unknown;
    longint repeats;
    logic   last_read;
    logic [ADDRESS_WIDTH-1:0] last_address;

    initial begin
        for (int kind = 0; kind < 8; kind++)
            kinds[kind] = 0;
        unknown = 0;
        repeats = 0;
        last_read = 1'b0;
    end

    // Pins are taken as they stand at the rising edge, as the macro takes them.
    // A read of the address read in the cycle before counts as a repeat.
    always @(posedge clk) begin
        if ($isunknown({men, wen, ren})) begin
            unknown++;
            last_read <= 1'b0;
        end else begin
            kinds[{men, wen, ren}]++;
            if (men && ren && !wen) begin
                if (last_read && address === last_address)
                    repeats++;
                last_read <= 1'b1;
                last_address <= address;
            end else begin
                last_read <= 1'b0;
            end
        end
    end

    final
        $display("sram_access %m %s %0d %0d %0d %0d %0d %0d %0d %0d unknown %0d repeats %0d end_ns %0.3f",
                 PORT, kinds[0], kinds[1], kinds[2], kinds[3], kinds[4], kinds[5], kinds[6], kinds[7],
                 unknown, repeats, $realtime);

endmodule

// Counts are indexed by {MEN, WEN, REN}.
bind RM_IHPSG13_1P_1024x64_c2_bm_bist sram_port_count #(.PORT("A"), .ADDRESS_WIDTH(10)) access_a (
    .clk (A_CLK), .men (A_MEN), .wen (A_WEN), .ren (A_REN), .address (A_ADDR));

bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_port_count #(.PORT("A"), .ADDRESS_WIDTH(9)) access_a (
    .clk (A_CLK), .men (A_MEN), .wen (A_WEN), .ren (A_REN), .address (A_ADDR));
