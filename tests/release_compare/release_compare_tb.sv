// Release 3.1 against release 3.0, side by side on the same random traffic
`timescale 1ns/1ps

module release_compare_tb;

  // Clock phases in ps, as the bench has them. ADC and host edges sit on
  // multiples of 250 ps, core_clk edges on odd picoseconds and rst_n edges
  // 100 ps past a multiple of 500 ps, so no two of them ever meet.
  localparam longint CORE_FIRST = 1001;
  localparam longint HOST_FIRST = 5000;
  localparam longint ADC_FIRST = 2250;
  localparam longint ADC_HALF = 5000;
  localparam real RESET_LOW_NS = 40.0;

  localparam int RECORD_WORDS = 2048;
  localparam int TEMPLATE_WORDS = 512;
  localparam int DRAIN_OFFSETS = 12;

  // Record kinds, and the classes that the drain offsets are counted by
  localparam int KINDS = 5;
  localparam int BLANK_ADAPTING = 0;
  localparam int BLANK_HELD = 1;
  localparam int AVERAGED_HOLD_OFF = 2;
  localparam int AVERAGED_HOLD_ON = 3;
  localparam int NOT_AVERAGED = 4;
  localparam int DRAIN_CLASSES = 4;
  localparam int DRAIN_AVERAGED = 2;
  localparam int DRAIN_NOT_AVERAGED = 3;

  localparam int RESET_KINDS = 4;
  localparam int RESET_ALL = 0;
  localparam int RESET_ADC = 1;
  localparam int RESET_HOST = 2;
  localparam int RESET_CORE = 3;

  logic        core_clk;
  logic        adc_clk;
  logic        host_clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] adc_a;
  logic [15:0] adc_b;
  logic        adc_push;
  logic        adc_blank;
  logic        adc_mode;
  logic [3:0]  cmd_data;
  logic        cmd_frame;

  wire         previous_rd_clk;
  wire         previous_rd_valid;
  wire  [7:0]  previous_rd_data;
  wire         previous_host_ready;
  wire         previous_host_error;
  wire         current_rd_clk;
  wire         current_rd_valid;
  wire  [7:0]  current_rd_data;
  wire         current_host_ready;
  wire         current_host_error;

  tarawa_abc_r30 previous (
    .core_clk   (core_clk),
    .adc_clk    (adc_clk),
    .host_clk   (host_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .adc_a      (adc_a),
    .adc_b      (adc_b),
    .adc_push   (adc_push),
    .adc_blank  (adc_blank),
    .adc_mode   (adc_mode),
    .cmd_data   (cmd_data),
    .cmd_frame  (cmd_frame),
    .rd_clk     (previous_rd_clk),
    .rd_valid   (previous_rd_valid),
    .rd_data    (previous_rd_data),
    .host_ready (previous_host_ready),
    .host_error (previous_host_error)
  );

  tarawa_abc current (
    .core_clk   (core_clk),
    .adc_clk    (adc_clk),
    .host_clk   (host_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .adc_a      (adc_a),
    .adc_b      (adc_b),
    .adc_push   (adc_push),
    .adc_blank  (adc_blank),
    .adc_mode   (adc_mode),
    .cmd_data   (cmd_data),
    .cmd_frame  (cmd_frame),
    .rd_clk     (current_rd_clk),
    .rd_valid   (current_rd_valid),
    .rd_data    (current_rd_data),
    .host_ready (current_host_ready),
    .host_error (current_host_error)
  );

  // Start state
  // The simulator draws each instance's random start on its own, so release
  // 3.1 takes release 3.0's draw for every register and memory word that
  // both hold under the same name. The list is generated from both designs.
`ifdef START_STATE
  `include "start_state.svh"
`else
  task automatic copy_start_state();
  endtask
`endif

  // Run settings
  int     seed;
  real    period_ns;
  real    min_us;
  real    max_us;
  bit     listing;

  // Run state
  bit     comparing;
  int     failures;
  longint core_cycles;
  longint host_cycles;
  longint pin_checks;

  // Clock stops for the resets of one domain alone
  bit     core_hold;
  bit     host_hold;
  bit     adc_hold;
  bit     adc_stopped;

  function automatic real now_ps();
    return $realtime * 1000.0;
  endfunction

  task automatic wait_until_ps(input longint target);
    real delta;
    delta = (real'(target) - now_ps()) / 1000.0;
    if (delta > 0.0)
      #(delta);
  endtask

  // Next time 100 ps past a multiple of 500 ps, at least a nanosecond ahead
  function automatic longint reset_grid_ps();
    longint at;
    at = longint'(now_ps()) + 1000;
    return at - at % 500 + 600;
  endfunction

  // Clocks

  initial begin : core_clock
    real half_ns;
    longint half_ps;
    core_clk = 1'b0;
    period_ns = 8.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    // An even half period keeps every edge on an odd picosecond.
    half_ps = 2 * longint'(period_ns * 250.0);
    half_ns = real'(half_ps) / 1000.0;
    #(real'(CORE_FIRST) / 1000.0);
    forever begin
      if (!core_hold)
        core_clk = 1'b1;
      #(half_ns);
      core_clk = 1'b0;
      #(half_ns);
    end
  end

  initial begin : host_clock
    host_clk = 1'b0;
    #(real'(HOST_FIRST) / 1000.0);
    forever begin
      if (!host_hold)
        host_clk = 1'b1;
      #10.0;
      host_clk = 1'b0;
      #10.0;
    end
  end

  // Pin comparison
  // Every pin is compared at the middle of each host_clk phase and each
  // core_clk cycle, and 1 ps after any change on either side, from the first
  // rise of rst_n on.
  wire [11:0] previous_pins = {previous_rd_clk, previous_rd_valid, previous_rd_data,
                               previous_host_ready, previous_host_error};
  wire [11:0] current_pins = {current_rd_clk, current_rd_valid, current_rd_data,
                              current_host_ready, current_host_error};

  task automatic mismatch(input string pin, input logic [7:0] previous_value,
                          input logic [7:0] current_value);
    failures++;
    if (failures == 1) begin
      $error("pin %s differs at %0.3f ns: release 3.0 %b, release 3.1 %b (seed %0d, core_clk %0.3f ns)",
             pin, $realtime, previous_value, current_value, seed, period_ns);
      $display("MISMATCH pin %s time_ns %0.3f previous %b current %b seed %0d period_ns %0.3f",
               pin, $realtime, previous_value, current_value, seed, period_ns);
      report_coverage();
      $display("COMPARE FAIL");
      $finish;
    end
  endtask

  task automatic compare_pins();
    pin_checks++;
    if (previous_rd_clk !== current_rd_clk)
      mismatch("rd_clk", previous_rd_clk, current_rd_clk);
    if (previous_rd_valid !== current_rd_valid)
      mismatch("rd_valid", previous_rd_valid, current_rd_valid);
    if (previous_rd_data !== current_rd_data)
      mismatch("rd_data", previous_rd_data, current_rd_data);
    if (previous_host_ready !== current_host_ready)
      mismatch("host_ready", previous_host_ready, current_host_ready);
    if (previous_host_error !== current_host_error)
      mismatch("host_error", previous_host_error, current_host_error);
  endtask

  always @(previous_pins or current_pins)
    if (comparing)
      fork
        begin
          #0.001;
          compare_pins();
        end
      join_none

  always @(host_clk) begin
    #5.0;
    if (comparing) begin
      compare_pins();
      if (host_clk)
        host_cycles++;
    end
  end

  always @(negedge core_clk)
    if (comparing) begin
      compare_pins();
      core_cycles++;
    end

  // Coverage
  // Records, bubbles and drains are counted on release 3.0's own signals,
  // which are the reference for what the traffic did.
  wire        core_reset_n = previous.u_core.core_rst_n;
  wire        step = previous.u_core.step;
  wire        starts = previous.u_core.u_sequencer.starts;
  wire        in_record = previous.u_core.u_sequencer.in_record;
  wire [10:0] word_index = previous.u_core.u_sequencer.word_index;
  wire        word_last = previous.u_core.u_sequencer.word_last;
  wire        record_averaged = previous.u_core.u_sequencer.averaged;
  wire        word_blank = previous.u_core.u_sequencer.word_blank;
  wire        average_start = previous.u_core.u_sequencer.average_start;
  wire        hold_taps = previous.u_core.u_sequencer.cfg_hold_taps;
  wire [2:0]  run_state = previous.u_core.u_sequencer.run_state;
  wire        readout_start = previous.u_core.u_sequencer.readout_start;
  wire        readout_done = previous.u_core.u_sequencer.readout_done;

  int     records [0:KINDS-1];
  int     records_back_to_back [0:KINDS-1];
  int     records_apart [0:KINDS-1];
  int     first_records;
  int     drains [0:DRAIN_CLASSES-1][0:DRAIN_OFFSETS-1];
  int     template_bubbles [0:RECORD_WORDS-1];
  int     averaged_bubbles [0:RECORD_WORDS-1];
  longint bubbles_after_steps;
  longint steps;
  longint bubbles;
  int     resets [0:RESET_KINDS-1];
  int     resets_in_record [0:RESET_KINDS-1];
  int     resets_in_readout;
  int     readouts_started;
  int     readouts_done;
  longint readout_bytes;
  int     packets [0:7];
  int     bad_packets;
  int     ignored_pushes;
  longint adc_words;
  longint stretches;

  int     last_kind;
  int     idle_words;
  bit     drain_open;
  int     drain_class;
  bit     step_1;
  bit     step_2;

  function automatic int class_of(input int kind);
    if (kind == AVERAGED_HOLD_OFF || kind == AVERAGED_HOLD_ON)
      return DRAIN_AVERAGED;
    return kind == NOT_AVERAGED ? DRAIN_NOT_AVERAGED : kind;
  endfunction

  always @(negedge core_clk) begin
    if (!comparing || core_reset_n !== 1'b1) begin
      step_1 = 1'b0;
      step_2 = 1'b0;
      drain_open = 1'b0;
    end else begin
      if (step)
        steps++;
      else
        bubbles++;

      // A bubble after two steps in a row: stage T can capture the first
      // word's template data only in this cycle, and port A sets up the
      // next read in it.
      if (!step && step_1 && step_2 && in_record) begin
        bubbles_after_steps++;
        if (word_index < TEMPLATE_WORDS)
          template_bubbles[word_index]++;
        if (record_averaged)
          averaged_bubbles[word_index]++;
      end
      step_2 = step_1;
      step_1 = step;

      if (starts) begin
        int kind;
        if (word_blank)
          kind = hold_taps ? BLANK_HELD : BLANK_ADAPTING;
        else if (average_start)
          kind = hold_taps ? AVERAGED_HOLD_ON : AVERAGED_HOLD_OFF;
        else
          kind = NOT_AVERAGED;
        records[kind]++;
        if (average_start && run_state == 3'd0)
          first_records++;
        if (in_record && word_last) begin
          records_back_to_back[kind]++;
          drains[class_of(last_kind)][0]++;
        end else if (drain_open && idle_words < DRAIN_OFFSETS) begin
          drains[drain_class][idle_words]++;
        end else begin
          records_apart[kind]++;
        end
        last_kind = kind;
        drain_open = 1'b0;
      end else if (step && in_record && word_last) begin
        drain_open = 1'b1;
        drain_class = class_of(last_kind);
        idle_words = 1;
      end else if (step && drain_open) begin
        idle_words++;
      end

      if (readout_start)
        readouts_started++;
      if (readout_done)
        readouts_done++;
    end
  end

  always @(posedge host_clk or negedge host_clk) begin
    #5.0;
    if (comparing && previous_rd_valid === 1'b1)
      readout_bytes++;
  end

  // Coverage report, and whether every required item was seen
  function automatic bit coverage_complete();
    bit complete;
    complete = 1'b1;
    for (int kind = 0; kind < KINDS; kind++)
      if (records[kind] == 0)
        complete = 1'b0;
    for (int kind = 0; kind < NOT_AVERAGED; kind++)
      if (records_back_to_back[kind] == 0 || records_apart[kind] == 0)
        complete = 1'b0;
    for (int kind = 0; kind < DRAIN_CLASSES; kind++)
      for (int offset = 0; offset < DRAIN_OFFSETS; offset++)
        if (drains[kind][offset] == 0)
          complete = 1'b0;
    for (int word = 0; word < TEMPLATE_WORDS; word++)
      if (template_bubbles[word] == 0)
        complete = 1'b0;
    for (int word = 0; word < RECORD_WORDS; word++)
      if (averaged_bubbles[word] == 0)
        complete = 1'b0;
    for (int kind = 0; kind < RESET_KINDS; kind++)
      if (resets_in_record[kind] == 0)
        complete = 1'b0;
    if (readouts_done == 0 || first_records == 0)
      complete = 1'b0;
    if (packets[1] == 0 || packets[2] == 0 || packets[3] == 0 || packets[4] == 0 ||
        packets[5] == 0 || packets[6] == 0 || bad_packets == 0 || ignored_pushes == 0)
      complete = 1'b0;
    return complete;
  endfunction

  // Names padded to one width for the report's columns
  string kind_names [0:KINDS-1] = '{"blank, hold off   ", "blank, hold on    ",
                                      "averaged, hold off", "averaged, hold on ",
                                      "not averaged      "};
  string class_names [0:DRAIN_CLASSES-1] = '{"blank, hold off", "blank, hold on ",
                                              "averaged       ", "not averaged   "};
  string reset_names [0:RESET_KINDS-1] = '{"all domains      ", "adc domain alone ",
                                            "host domain alone", "core domain alone"};

  task automatic report_coverage();
    int words;
    string line;
    $display("run: seed %0d, core_clk %0.3f ns, %0.1f us simulated", seed, period_ns,
             $realtime / 1000.0);
    $display("compared: %0d core_clk cycles, %0d host_clk cycles, %0d pin checks", core_cycles,
             host_cycles, pin_checks);
    $display("steps %0d, bubbles %0d, bubbles after two steps %0d, ADC words %0d (%0d stretched)",
             steps, bubbles, bubbles_after_steps, adc_words, stretches);
    for (int kind = 0; kind < KINDS; kind++)
      $display("records %s %5d  back to back %4d  apart %4d", kind_names[kind], records[kind],
               records_back_to_back[kind], records_apart[kind]);
    $display("records first of a run %0d, pushes inside records %0d", first_records, ignored_pushes);
    for (int kind = 0; kind < DRAIN_CLASSES; kind++) begin
      line = "";
      for (int offset = 0; offset < DRAIN_OFFSETS; offset++)
        line = {line, $sformatf(" %3d", drains[kind][offset])};
      $display("drain offsets 0-%0d after %s%s", DRAIN_OFFSETS - 1, class_names[kind], line);
    end
    for (int from = 0; from < TEMPLATE_WORDS; from += 128) begin
      words = 0;
      for (int word = from; word < from + 128; word++)
        if (template_bubbles[word] > 0)
          words++;
      $display("bubbles after template words %4d-%4d: %3d of 128 words", from, from + 127, words);
    end
    for (int from = 0; from < RECORD_WORDS; from += 512) begin
      words = 0;
      for (int word = from; word < from + 512; word++)
        if (averaged_bubbles[word] > 0)
          words++;
      $display("bubbles after averaged words %4d-%4d: %3d of 512 words", from, from + 511, words);
    end
    for (int kind = 0; kind < RESET_KINDS; kind++)
      $display("resets %s %3d, %3d in a record", reset_names[kind], resets[kind],
               resets_in_record[kind]);
    $display("resets in a readout %0d", resets_in_readout);
    $display("readouts started %0d, ended %0d, %0d bytes at the pins", readouts_started,
             readouts_done, readout_bytes);
    $display("packets: STEP %0d, QUIET %0d, COUNT %0d, TEMPLATE %0d, READOUT %0d, HOLD %0d, bad %0d",
             packets[1], packets[2], packets[3], packets[4], packets[5], packets[6], bad_packets);
  endtask

  // Words without a bubble, as ranges
  task automatic report_words(input string name, input int count [0:RECORD_WORDS-1],
                              input int words);
    int from;
    string line;
    line = "";
    from = -1;
    for (int word = 0; word <= words; word++) begin
      if (word < words && count[word] == 0) begin
        if (from < 0)
          from = word;
      end else if (from >= 0) begin
        line = {line, from == word - 1 ? $sformatf(" %0d", from) : $sformatf(" %0d-%0d", from, word - 1)};
        from = -1;
      end
    end
    if (line != "")
      $display("not covered: bubble after %s words%s", name, line);
  endtask

  task automatic report_missing();
    for (int kind = 0; kind < KINDS; kind++) begin
      if (records[kind] == 0)
        $display("not covered: records %s", kind_names[kind]);
      if (kind < NOT_AVERAGED && records_back_to_back[kind] == 0)
        $display("not covered: records %s back to back", kind_names[kind]);
      if (kind < NOT_AVERAGED && records_apart[kind] == 0)
        $display("not covered: records %s apart", kind_names[kind]);
    end
    for (int kind = 0; kind < DRAIN_CLASSES; kind++)
      for (int offset = 0; offset < DRAIN_OFFSETS; offset++)
        if (drains[kind][offset] == 0)
          $display("not covered: record start %0d words after %s", offset, class_names[kind]);
    report_words("template", template_bubbles, TEMPLATE_WORDS);
    report_words("averaged", averaged_bubbles, RECORD_WORDS);
    for (int kind = 0; kind < RESET_KINDS; kind++)
      if (resets_in_record[kind] == 0)
        $display("not covered: reset of the %s in a record", reset_names[kind]);
    if (readouts_done == 0)
      $display("not covered: a whole readout");
    if (first_records == 0)
      $display("not covered: first record of a run");
  endtask

  // ADC words
  longint adc_rise_ps;
  bit     adc_first;

  function automatic logic [7:0] code_of(input int base, input int noise);
    int code;
    code = 128 + base + (noise > 0 ? int'($urandom_range(0, 2 * noise)) - noise : 0);
    return code < 0 ? 8'd0 : (code > 255 ? 8'd255 : 8'(code));
  endfunction

  // Record word of the word being driven, counted on past the record's end
  int adc_record_word;
  bit adc_stretched;

  // The capture path holds each word for three adc_clk edges before the FIFO
  // takes it, so a stretch before word w + 4 delays the write of word w + 1
  // and puts a bubble after the step of word w. Words whose bubble has not
  // been seen yet are aimed at, never two stretches in a row so that each
  // aimed bubble follows two steps, and a few random stretches and pauses
  // come besides.
  localparam int CAPTURE_LAG = 4;

  function automatic longint stretch_ps();
    int target;
    bit wanted;
    target = adc_record_word - CAPTURE_LAG;
    if (adc_stretched)
      return 0;
    wanted = target >= 0 && target < RECORD_WORDS &&
             ((target < TEMPLATE_WORDS && template_bubbles[target] == 0) ||
              (record_averaged && averaged_bubbles[target] == 0));
    if (wanted && $urandom_range(0, 3) != 0)
      return 250 * longint'($urandom_range(2 * int'(period_ns), 6 * int'(period_ns)));
    if ($urandom_range(0, 99) == 0)
      return 250 * longint'($urandom_range(1, 200));
    return 0;
  endfunction

  // One word, driven at the falling edge before the rising edge that takes
  // it. A stopped adc_clk keeps the word until it runs again.
  task automatic adc_word(input bit push, input bit blank, input bit mode, input int base_a,
                          input int base_b, input int noise);
    longint stretch;
    stretch = stretch_ps();
    adc_stretched = stretch != 0;
    adc_a = {code_of(base_a, noise), code_of(base_a, noise)};
    adc_b = {code_of(base_b, noise), code_of(base_b, noise)};
    adc_push = push;
    adc_blank = blank;
    adc_mode = mode;
    if (!adc_first)
      adc_rise_ps += 2 * ADC_HALF + stretch;
    adc_first = 1'b0;
    if (stretch > 0)
      stretches++;
    wait_until_ps(adc_rise_ps);
    while (adc_hold) begin
      adc_stopped = 1'b1;
      adc_rise_ps += 2 * ADC_HALF;
      wait_until_ps(adc_rise_ps);
    end
    adc_stopped = 1'b0;
    adc_clk = 1'b1;
    adc_words++;
    adc_record_word++;
    wait_until_ps(adc_rise_ps + ADC_HALF);
    adc_clk = 1'b0;
  endtask

  task automatic idle_word();
    adc_word(1'b0, 1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), 0, 0, 2);
  endtask

  task automatic send_record(input bit blank);
    bit     mode;
    int     base_a;
    int     base_b;
    int     noise;
    int     ignored_at;
    int     noises [0:3] = '{0, 3, 12, 127};
    mode = 1'($urandom_range(0, 1));
    base_a = int'($urandom_range(0, 80)) - 40;
    base_b = int'($urandom_range(0, 80)) - 40;
    noise = noises[$urandom_range(0, 3)];
    ignored_at = $urandom_range(0, 3) == 0 ? int'($urandom_range(1, RECORD_WORDS - 1)) : -1;
    adc_record_word = 0;
    for (int word = 0; word < RECORD_WORDS; word++) begin
      if (word == ignored_at)
        ignored_pushes++;
      if (word == 0)
        adc_word(1'b1, blank, mode, base_a, base_b, noise);
      else
        adc_word(word == ignored_at, 1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), base_a,
                 base_b, noise);
    end
  endtask

  // Idle words before the next push. Drain offsets not seen yet after the
  // last record's kind come first.
  function automatic int gap_words();
    int choice;
    choice = $urandom_range(0, 99);
    if (choice < 60)
      for (int offset = 0; offset < DRAIN_OFFSETS; offset++)
        if (drains[class_of(last_kind)][offset] == 0)
          return offset;
    if (choice < 85)
      return $urandom_range(0, DRAIN_OFFSETS - 1);
    return $urandom_range(DRAIN_OFFSETS, 400);
  endfunction

  initial begin : adc_driver
    int gap;
    int wish;
    bit blank;
    adc_clk = 1'b0;
    adc_a = 16'h8080;
    adc_b = 16'h8080;
    adc_push = 1'b0;
    adc_blank = 1'b0;
    adc_mode = 1'b0;
    adc_rise_ps = ADC_FIRST;
    adc_first = 1'b1;
    adc_stopped = 1'b0;
    adc_record_word = -RECORD_WORDS;
    adc_stretched = 1'b0;
    #0.05;
    if (listing)
      disable adc_driver;
    repeat (40)
      idle_word();
    forever begin
      // A kind not yet seen back to back is asked for half of the time. The
      // tap hold and the run state decide the rest of the kind.
      wish = -1;
      for (int kind = NOT_AVERAGED - 1; kind >= 0; kind--)
        if (records_back_to_back[kind] == 0)
          wish = kind;
      if (wish >= 0 && $urandom_range(0, 1) == 1) begin
        gap = 0;
        blank = wish == BLANK_ADAPTING || wish == BLANK_HELD;
      end else begin
        gap = gap_words();
        blank = $urandom_range(0, 99) < 40;
      end
      repeat (gap)
        idle_word();
      send_record(blank);
    end
  end

  // Command packets

  task automatic send_packet(input logic [3:0] nibbles [0:15], input int length);
    for (int i = 0; i < length; i++) begin
      @(negedge host_clk);
      cmd_frame = 1'b1;
      cmd_data = nibbles[i];
    end
    @(negedge host_clk);
    cmd_frame = 1'b0;
    cmd_data = 4'h0;
  endtask

  // An opcode and its payload nibbles, with the check nibble appended
  task automatic send_command(input logic [3:0] opcode, input logic [31:0] payload,
                              input int payload_nibbles);
    logic [3:0] nibbles [0:15];
    logic [3:0] check;
    nibbles[0] = opcode;
    check = opcode;
    for (int i = 0; i < payload_nibbles; i++) begin
      nibbles[i + 1] = payload[4 * (payload_nibbles - 1 - i) +: 4];
      check ^= nibbles[i + 1];
    end
    nibbles[payload_nibbles + 1] = check;
    packets[opcode]++;
    send_packet(nibbles, payload_nibbles + 2);
  endtask

  // A wrong check nibble, a short or long frame, or an unknown opcode
  task automatic send_bad_packet();
    logic [3:0] nibbles [0:15];
    int length;
    int fault;
    fault = $urandom_range(0, 3);
    length = fault == 3 ? int'($urandom_range(1, 12)) : int'($urandom_range(2, 9));
    for (int i = 0; i < 16; i++)
      nibbles[i] = 4'($urandom_range(0, 15));
    if (fault == 3)
      nibbles[0] = $urandom_range(0, 1) == 0 ? 4'h0 : 4'($urandom_range(7, 15));
    else
      nibbles[0] = 4'($urandom_range(1, 6));
    bad_packets++;
    send_packet(nibbles, length);
  endtask

  // Consecutive samples of one template, narrow or of any value
  task automatic send_templates();
    int count;
    int index;
    bit channel;
    bit mode;
    bit narrow;
    logic [15:0] value;
    count = $urandom_range(4, 32);
    index = $urandom_range(0, 1023);
    channel = 1'($urandom_range(0, 1));
    mode = 1'($urandom_range(0, 1));
    narrow = $urandom_range(0, 3) != 0;
    for (int i = 0; i < count; i++) begin
      value = narrow ? 16'(int'($urandom_range(0, 4000)) - 2000) : 16'($urandom);
      send_command(4'h4, {4'h0, channel, mode, 10'((index + i) % 1024), value}, 7);
      repeat ($urandom_range(0, 2))
        @(negedge host_clk);
    end
  endtask

  real next_readout_us;

  initial begin : host_driver
    int choice;
    cmd_frame = 1'b0;
    cmd_data = 4'h0;
    #0.05;
    if (listing)
      disable host_driver;
    wait (comparing);
    #200.0;
    next_readout_us = 150.0 + real'($urandom_range(0, 300));
    forever begin
      repeat ($urandom_range(0, 40) < 30 ? $urandom_range(0, 3) : $urandom_range(4, 400))
        @(negedge host_clk);
      choice = $urandom_range(0, 199);
      if ($realtime / 1000.0 >= next_readout_us) begin
        send_command(4'h5, 0, 0);
        next_readout_us = $realtime / 1000.0 + 400.0 + real'($urandom_range(0, 600));
      end else if (choice < 30)
        send_command(4'h1, {24'd0, 4'($urandom_range(0, 15)), 4'($urandom_range(0, 15))}, 2);
      else if (choice < 50)
        send_command(4'h2, {8'd0, 12'($urandom_range(0, 2100)),
                            12'($urandom_range(0, 3) == 0 ? 0 : $urandom_range(0, 2100))}, 6);
      else if (choice < 66)
        send_command(4'h3, {16'd0, 16'($urandom_range(0, 4) == 0 ? $urandom_range(0, 65535) :
                                       $urandom_range(0, 24))}, 4);
      else if (choice < 126)
        send_command(4'h6, {28'd0, 4'($urandom_range(0, 15))}, 1);
      else if (choice < 142)
        send_bad_packet();
      else if (choice < 143)
        send_command(4'h5, 0, 0);
      else
        send_templates();
    end
  end

  // Resets
  // Every reset falls inside a record, with rst_n low for the shortest time
  // the interface allows. For a domain alone, its clock stops before rst_n
  // falls and runs again some time after it rises.
  task automatic pulse_reset(input int kind);
    wait_until_ps(reset_grid_ps());
    resets[kind]++;
    if (in_record)
      resets_in_record[kind]++;
    if (run_state == 3'd4)
      resets_in_readout++;
    rst_n = 1'b0;
    #(RESET_LOW_NS);
    rst_n = 1'b1;
  endtask

  task automatic domain_reset(input int kind);
    case (kind)
      RESET_ADC: begin
        adc_hold = 1'b1;
        wait (adc_stopped);
        #(real'($urandom_range(0, 100)));
        pulse_reset(kind);
        #(real'($urandom_range(0, 300)));
        adc_hold = 1'b0;
      end
      RESET_HOST: begin
        host_hold = 1'b1;
        #(20.0 + real'($urandom_range(0, 100)));
        pulse_reset(kind);
        #(real'($urandom_range(0, 300)));
        host_hold = 1'b0;
      end
      RESET_CORE: begin
        core_hold = 1'b1;
        #(2.0 * period_ns + real'($urandom_range(0, 100)));
        pulse_reset(kind);
        #(real'($urandom_range(0, 300)));
        core_hold = 1'b0;
      end
      RESET_ALL: pulse_reset(kind);
    endcase
  endtask

  initial begin : reset_driver
    int order [0:RESET_KINDS-1];
    int next;
    int pick;
    int swap;
    #0.05;
    if (listing)
      disable reset_driver;
    wait (comparing);
    next = RESET_KINDS;
    forever begin
      if (next == RESET_KINDS) begin
        for (int i = 0; i < RESET_KINDS; i++)
          order[i] = i;
        for (int i = RESET_KINDS - 1; i > 0; i--) begin
          pick = $urandom_range(0, i);
          swap = order[i];
          order[i] = order[pick];
          order[pick] = swap;
        end
        next = 0;
      end
      #(1000.0 * real'($urandom_range(200, 500)));
      // Half of the resets let a readout in progress end first.
      if ($urandom_range(0, 1) == 0)
        wait (run_state != 3'd4);
      do
        @(negedge core_clk);
      while (!(in_record && word_index >= 8 && word_index < 2000));
      #(real'($urandom_range(0, 200)));
      domain_reset(order[next]);
      next++;
    end
  end

  // Run control
  // The run goes on until every required item is covered and at least
  // +min_us have passed, or fails at +max_us.
  initial begin : control
    bit complete;
    seed = 0;
    min_us = 2000.0;
    max_us = 12000.0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("min_us=%f", min_us));
    void'($value$plusargs("max_us=%f", max_us));
    listing = $test$plusargs("list_state");
    comparing = 1'b0;
    failures = 0;
    core_hold = 1'b0;
    host_hold = 1'b0;
    adc_hold = 1'b0;
    last_kind = NOT_AVERAGED;
    rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    #0.1;
    copy_start_state();
    if (listing) begin
      $display("start state listed");
      $finish;
    end
    #0.5;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    comparing = 1'b1;
    compare_pins();

    do begin
      #10000.0;
      complete = coverage_complete();
    end while (!((complete && $realtime >= 1000.0 * min_us) || $realtime >= 1000.0 * max_us));

    report_coverage();
    if (!complete) begin
      report_missing();
      $error("coverage incomplete after %0.1f us", $realtime / 1000.0);
      $display("COMPARE FAIL");
    end else begin
      $display("COMPARE PASS");
    end
    $finish;
  end

endmodule
