// Start-up from power-on: no control output may be unknown once rst_n is low
`timescale 1ns/1ps

module startup_tb;

  localparam real RESET_LOW_NS = 100.0;
  localparam real IDLE_NS = 3000.0;

  logic        core_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        rst_n;
  wire         rd_clk;
  wire         rd_valid;
  wire  [7:0]  rd_data;
  wire         host_ready;
  wire         host_error;

  tarawa_abc dut (
    .core_clk   (core_clk),
    .adc_clk    (adc_clk),
    .host_clk   (host_clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .adc_a      (16'h8080),
    .adc_b      (16'h8080),
    .adc_push   (1'b0),
    .adc_blank  (1'b0),
    .adc_mode   (1'b0),
    .cmd_data   (4'd0),
    .cmd_frame  (1'b0),
    .rd_clk     (rd_clk),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .host_ready (host_ready),
    .host_error (host_error)
  );

  // Clocks
  // Each clock starts at its own phase, as at power-on.
  initial begin
    #2.1;
    forever #4.854 core_clk = ~core_clk;
  end
  initial begin
    #3.3;
    forever #5.0 adc_clk = ~adc_clk;
  end
  initial begin
    #6.7;
    forever #10.0 host_clk = ~host_clk;
  end

  // Checks
  // Outputs are sampled every 0.5 ns. In reset and while idle the interface
  // document (Resets, Readout) has every output but rd_clk low.
  logic checking = 1'b0;
  int samples;
  int unknown;
  int not_low;
  int rd_clk_faults;
  int rd_clk_edges;

  always @(rd_clk)
    if (checking)
      rd_clk_edges++;

  always begin
    #0.5;
    if (checking) begin
      samples++;
      if ($isunknown({rd_clk, rd_valid, rd_data, host_ready, host_error})) begin
        unknown++;
        if (unknown <= 5)
          $error("unknown output at %0t ps: rd_clk %b rd_valid %b rd_data %b host_ready %b host_error %b",
                 $realtime, rd_clk, rd_valid, rd_data, host_ready, host_error);
      end else if ({rd_valid, rd_data, host_ready, host_error} !== '0) begin
        not_low++;
        if (not_low <= 5)
          $error("output not low at %0t ps: rd_valid %b rd_data %h host_ready %b host_error %b",
                 $realtime, rd_valid, rd_data, host_ready, host_error);
      end
    end
  end

  // rd_clk is a copy of host_clk through the output muxes and its pad
  always @(host_clk) begin
    #1.0;
    if (checking && rd_clk !== host_clk) begin
      rd_clk_faults++;
      if (rd_clk_faults <= 5)
        $error("rd_clk is %b 1 ns after host_clk went to %b, at %0t ps", rd_clk, host_clk, $realtime);
    end
  end

  initial begin
    // Reset
    // rst_n starts unknown and falls at 1 ns, so every asynchronous reset
    // sees an edge.
    #1.0;
    rst_n = 1'b0;
    #20.0;
    checking = 1'b1;
    #(RESET_LOW_NS - 20.0);
    rst_n = 1'b1;

    // Idle after reset
    #(IDLE_NS);
    checking = 1'b0;

    $display("start-up: %0d samples, %0d unknown, %0d not low, %0d rd_clk edges, %0d rd_clk faults",
             samples, unknown, not_low, rd_clk_edges, rd_clk_faults);
    if (samples < 1000)
      $error("only %0d samples were taken", samples);
    else if (rd_clk_edges < 2 * int'(IDLE_NS / 20.0))
      $error("rd_clk changed only %0d times", rd_clk_edges);
    else if (unknown == 0 && not_low == 0 && rd_clk_faults == 0)
      $display("PASS start-up");
    $finish;
  end

endmodule
