// Scan shift through the four chains of the placed or routed netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int TAIL = 16;

  logic        core_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [3:0]  cmd_data = 4'd0;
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .adc_a      (16'd0),
    .adc_b      (16'd0),
    .adc_push   (1'b0),
    .adc_blank  (1'b0),
    .adc_mode   (1'b0),
    .cmd_data   (cmd_data),
    .cmd_frame  (1'b0),
    .rd_clk     (rd_clk),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .host_ready (host_ready),
    .host_error (host_error)
  );

  // Clocks
  // The pad clocks keep running at their own rates and phases, so a register
  // whose tree still follows adc_clk or host_clk in test mode drops bits.
  always #20 core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #5 adc_clk = ~adc_clk;
  end
  initial begin
    #3.7;
    forever #10 host_clk = ~host_clk;
  end

  // Memory enables
  wire [23:0] memory_enables = {
    dut.\u_core.tmpl_a_0.u_macro .A_MEN, dut.\u_core.tmpl_a_0.u_macro .A_WEN, dut.\u_core.tmpl_a_0.u_macro .A_REN,
    dut.\u_core.tmpl_a_1.u_macro .A_MEN, dut.\u_core.tmpl_a_1.u_macro .A_WEN, dut.\u_core.tmpl_a_1.u_macro .A_REN,
    dut.\u_core.tmpl_b_0.u_macro .A_MEN, dut.\u_core.tmpl_b_0.u_macro .A_WEN, dut.\u_core.tmpl_b_0.u_macro .A_REN,
    dut.\u_core.tmpl_b_1.u_macro .A_MEN, dut.\u_core.tmpl_b_1.u_macro .A_WEN, dut.\u_core.tmpl_b_1.u_macro .A_REN,
    dut.\u_core.bins_a0.u_macro .A_MEN, dut.\u_core.bins_a0.u_macro .A_WEN, dut.\u_core.bins_a0.u_macro .A_REN,
    dut.\u_core.bins_a1.u_macro .A_MEN, dut.\u_core.bins_a1.u_macro .A_WEN, dut.\u_core.bins_a1.u_macro .A_REN,
    dut.\u_core.bins_b0.u_macro .A_MEN, dut.\u_core.bins_b0.u_macro .A_WEN, dut.\u_core.bins_b0.u_macro .A_REN,
    dut.\u_core.bins_b1.u_macro .A_MEN, dut.\u_core.bins_b1.u_macro .A_WEN, dut.\u_core.bins_b1.u_macro .A_REN
  };

  int enable_samples;
  int enable_faults;

  always @(core_clk) begin
    if (test_mode === 1'b1) begin
      enable_samples++;
      if (memory_enables !== '0) begin
        enable_faults++;
        if (enable_faults <= 5)
          $error("memory enables %b at %0t ns with test_mode high", memory_enables, $time);
      end
    end
  end

  // Stimulus
  // Each chain gets zeros until it is full, then a single 1 as a marker,
  // then 0011 repeated for a chain length, then zeros again. The marker
  // leaves after exactly as many shifts as the chain has stages, and the
  // pattern checks every stage in both directions.
  int expected_length [CHAINS];
  int fill;
  int pattern_length;
  int shifts;

  function automatic logic stream_bit(int index);
    if (index < fill)
      return 1'b0;
    if (index == fill)
      return 1'b1;
    if (index <= fill + pattern_length)
      return ((index - fill - 1) % 4) >= 2;
    return 1'b0;
  endfunction

  // Checks
  int compared [CHAINS];
  int mismatches [CHAINS];
  int marker_shift [CHAINS];

  initial begin
    int longest;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_chain_%0d=%%d", chain), expected_length[chain]))
        $fatal(1, "no length given for chain %0d (+scan_chain_%0d=N)", chain, chain);
      if (expected_length[chain] < 1)
        $fatal(1, "chain %0d has no stages", chain);
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
      marker_shift[chain] = -1;
    end
    fill = longest + TAIL;
    pattern_length = longest;
    shifts = fill + 1 + pattern_length + longest + TAIL;

    // Reset
    // In test mode the domain resets follow rst_n directly.
    repeat (3) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    // Shift
    for (int shift = 0; shift < shifts; shift++) begin
      cmd_data = {stream_bit(shift), stream_bit(shift), stream_bit(shift), stream_bit(shift)};
      @(posedge core_clk);
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        entered = shift - expected_length[chain] + 1;
        if (rd_data[chain] === 1'b1 && marker_shift[chain] < 0 && shift >= fill)
          marker_shift[chain] = shift - fill + 1;
        if (entered >= 0) begin
          compared[chain]++;
          if (rd_data[chain] !== stream_bit(entered)) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5)
              $error("chain %0d shift %0d: rd_data[%0d] is %b, expected %b", chain, shift, chain,
                     rd_data[chain], stream_bit(entered));
          end
        end
      end
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d stages expected, marker out after %0d shifts, %0d bits compared, %0d mismatches",
               chain, expected_length[chain], marker_shift[chain], compared[chain], mismatches[chain]);
      if (marker_shift[chain] != expected_length[chain])
        $error("chain %0d: marker out after %0d shifts, expected %0d", chain, marker_shift[chain],
               expected_length[chain]);
      if (compared[chain] < shifts - expected_length[chain])
        $error("chain %0d: only %0d bits compared", chain, compared[chain]);
    end
    $display("memory enables: %0d samples with test_mode high, %0d with an enable not low", enable_samples,
             enable_faults);
    if (enable_samples == 0)
      $error("memory enables were never sampled");
    if (mismatches.sum() == 0 && enable_faults == 0 && marker_shift == expected_length)
      $display("PASS scan shift");
    $finish;
  end

endmodule

// The bond pads of the layout netlist are bare metal with no model in the kit.
module bondpad_70x70 (pad);
  inout pad;
endmodule
