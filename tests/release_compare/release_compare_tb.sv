// Release 4.0 against release 3.1, side by side on the same traffic
`timescale 1ns/1ps

module release_compare_tb;

  // Clock phases in ps. ADC and host edges sit on multiples of 250 ps,
  // core_clk edges on odd picoseconds and rst_n edges 100 ps past a multiple
  // of 500 ps, so no two of them ever meet. Each host_clk phase lasts 10.0
  // to 10.75 ns, a fixed pseudo-random sequence, so the host meets the core
  // at every phase, and a plan may hold one low phase longer.
  localparam longint CORE_FIRST = 1001;
  localparam longint HOST_FIRST = 5000;
  localparam longint HOST_HALF = 10000;
  localparam longint ADC_FIRST = 2250;
  localparam longint ADC_PERIOD = 10000;
  localparam real RESET_LOW_NS = 40.0;

  localparam int RECORD_WORDS = 2048;
  localparam int RISE_SLOTS = 8192;

  // Run states of the sequencer
  localparam logic [2:0] ARMED = 3'd0;
  localparam logic [2:0] RUNNING = 3'd1;
  localparam logic [2:0] COMPLETE = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] READOUT = 3'd4;

  // Focus of a run: record gaps and resets, events across a readout that
  // waits in DRAIN, or readout requests across the busy fall of a run
  localparam int FOCUS_GAPS = 0;
  localparam int FOCUS_READOUT = 1;
  localparam int FOCUS_M2 = 2;

  // Record boundaries after an averaged record: the next record averaged or
  // held off, 0 to 3 words between, and a bubble or none after each of the
  // eight steps from the one before the next record's first step on
  localparam int NEXT_KINDS = 2;
  localparam int NEXT_AVERAGED = 0;
  localparam int NEXT_HELD_OFF = 1;
  localparam int GAPS = 4;
  localparam int POSITIONS = 8;

  // Events and the anchors they are stepped across
  localparam int EVENT_KINDS = 4;
  localparam int EVENT_DROPPED = 0;
  localparam int EVENT_IGNORED = 1;
  localparam int EVENT_PUSH = 2;
  localparam int EVENT_REQUEST = 3;
  localparam int ANCHORS = 3;
  localparam int ANCHOR_START = 0;
  localparam int ANCHOR_END = 1;
  localparam int ANCHOR_M2 = 2;
  localparam int OFFSETS = 5;
  localparam int MOVE_BINS = 10;

  localparam int RESET_KINDS = 4;
  localparam int RESET_ALL = 0;
  localparam int RESET_ADC = 1;
  localparam int RESET_HOST = 2;
  localparam int RESET_CORE = 3;

  // Latencies learned from the traffic
  localparam int LATENCY_KINDS = 3;
  localparam int LATENCY_ADC = 0;
  localparam int LATENCY_PACKET = 1;
  localparam int LATENCY_CREDIT = 2;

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

  tarawa_abc_r31 previous (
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
  // 4.0 takes release 3.1's draw for every register and memory word that
  // both hold under the same name, and its bin words from 3.1's two halves.
`ifdef START_STATE
  `include "start_state.svh"
`else
  task automatic copy_start_state();
  endtask
`endif

  // Reference signals: release 3.1's sequencer and host link
  wire        seq_clk = previous.u_core.u_sequencer.clk;
  wire        core_reset_n = previous.u_core.core_rst_n;
  wire        step = previous.u_core.step;
  wire        new_step = current.u_core.step;
  wire        new_reset_n = current.u_core.core_rst_n;
  wire        starts = previous.u_core.u_sequencer.starts;
  wire        in_record = previous.u_core.u_sequencer.in_record;
  wire [10:0] word_index = previous.u_core.u_sequencer.word_index;
  wire        record_averaged = previous.u_core.u_sequencer.averaged;
  wire        record_first = previous.u_core.u_sequencer.first;
  wire        word_blank = previous.u_core.u_sequencer.word_blank;
  wire        average_start = previous.u_core.u_sequencer.average_start;
  wire        held_off = previous.u_core.u_sequencer.held_off;
  wire        normal_start = previous.u_core.u_sequencer.normal_start;
  wire        ignored = previous.u_core.u_sequencer.ignored;
  wire        hold_taps = previous.u_core.u_sequencer.cfg_hold_taps;
  wire [2:0]  run_state = previous.u_core.u_sequencer.run_state;
  wire [15:0] records_left = previous.u_core.u_sequencer.records_left;
  wire        readout_start = previous.u_core.u_sequencer.readout_start;
  wire        readout_done = previous.u_core.u_sequencer.readout_done;
  wire        readout_request = previous.u_core.u_sequencer.readout_request;
  wire        packet_dropped = previous.u_core.u_sequencer.packet_dropped;
  wire [5:1]  averaged_at = previous.u_core.u_sequencer.averaged_at;
  wire [10:0] word_c4 = previous.u_core.u_sequencer.word_c4;
  wire        write_pending = previous.u_core.u_sequencer.write_pending;
  wire        command_valid = previous.u_core.u_host.command_valid;
  wire        bin_request = previous.u_core.u_host.bin_request;
  wire [12:0] bin_count = previous.u_core.u_host.bin_count;
  wire        stream_load = previous.u_core.u_host.stream_load;
  wire        readout_write = previous.u_core.u_host.readout_write;

  // Release 4.0's schedule on release 3.1
  // Release 3.1 is busy up to the cycle after S(2047) of an averaged record,
  // where its last write lands. Release 4.0 waits for S(2048), the next FIFO
  // step, and writes in the cycle after it. The testbench drives 3.1's busy
  // with that rule, so every consequence of the later busy (readout start,
  // stream, end, re-arm, completion, host_ready, headers, host_error and run
  // starts) comes from 3.1's own logic, and any other difference at a pin
  // fails. The steps are 4.0's own, sampled in the middle of each cycle.
  wire  busy_31 = record_averaged | (|averaged_at) | write_pending;
  logic step_sampled;
  logic waiting_2048;
  logic last_write;
  wire  busy_40 = busy_31 | waiting_2048 | last_write;

  initial begin
    step_sampled = 1'b0;
    waiting_2048 = 1'b0;
    last_write = 1'b0;
    force previous.u_core.u_sequencer.busy = busy_40;
  end

  always @(posedge seq_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      waiting_2048 <= 1'b0;
      last_write <= 1'b0;
    end else begin
      last_write <= step_sampled & waiting_2048;
      if (step_sampled)
        waiting_2048 <= averaged_at[5] & (word_c4 == 11'd2047);
    end

  // Run settings
  int     seed;
  int     focus;
  real    period_ns;
  longint period_ps;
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

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_until_ps(input longint target);
    real delta;
    delta = (real'(target) - $realtime * 1000.0) / 1000.0;
    if (delta > 0.0)
      #(delta);
  endtask

  // Next time 100 ps past a multiple of 500 ps, at least a nanosecond ahead
  function automatic longint reset_grid_ps();
    longint at;
    at = now_ps() + 1000;
    return at - at % 500 + 600;
  endfunction

  // First core_clk rise at or after t
  function automatic longint core_edge_at(input longint t);
    longint edges;
    edges = (t - CORE_FIRST + period_ps - 1) / period_ps;
    return CORE_FIRST + edges * period_ps;
  endfunction

  // Rises of host_clk by cycle, extended as far as asked for, and the low
  // phases that plans hold longer
  longint host_rises [$];
  longint host_held [longint];

  function automatic longint host_phase(input longint k, input int half);
    int unsigned mixed;
    mixed = (int unsigned'(k) * 32'd2654435761 + int unsigned'(half) * 32'd40503) >> 13;
    if (half == 1 && host_held.exists(k))
      return HOST_HALF + 250 * longint'(mixed % 4) + host_held[k];
    return HOST_HALF + 250 * longint'(mixed % 4);
  endfunction

  function automatic void hold_host_low(input longint k, input longint extra);
    host_held[k] = extra;
    while (host_rises.size() > k + 1)
      void'(host_rises.pop_back());
  endfunction

  function automatic longint host_rise(input longint k);
    if (host_rises.size() == 0)
      host_rises.push_back(HOST_FIRST);
    while (host_rises.size() <= k)
      host_rises.push_back(host_rises[$] + host_phase(host_rises.size() - 1, 0) +
                           host_phase(host_rises.size() - 1, 1));
    return host_rises[k];
  endfunction

  function automatic longint host_fall(input longint k);
    return host_rise(k) + host_phase(k, 0);
  endfunction

  // Clocks

  longint cycle;
  longint cycle_ps;
  longint host_k;
  longint host_fall_k;

  initial begin : core_clock
    longint half_ps;
    core_clk = 1'b0;
    cycle = 0;
    period_ns = 8.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    // An even half period keeps every edge on an odd picosecond.
    half_ps = 2 * longint'(period_ns * 250.0);
    period_ps = 2 * half_ps;
    #(real'(CORE_FIRST) / 1000.0);
    forever begin
      if (!core_hold) begin
        cycle++;
        cycle_ps = now_ps();
        core_clk = 1'b1;
      end
      #(real'(half_ps) / 1000.0);
      core_clk = 1'b0;
      #(real'(half_ps) / 1000.0);
    end
  end

  initial begin : host_clock
    host_clk = 1'b0;
    host_k = -1;
    host_fall_k = -1;
    for (longint k = 0; ; k++) begin
      wait_until_ps(host_rise(k));
      if (!host_hold) begin
        host_k = k;
        host_clk = 1'b1;
      end
      wait_until_ps(host_fall(k));
      if (host_clk) begin
        host_fall_k = k;
        host_clk = 1'b0;
      end
    end
  end

  always @(negedge core_clk)
    step_sampled = new_step === 1'b1;

  // Pin comparison
  // Every pin is compared at the middle of each host_clk phase and each
  // core_clk cycle, and 1 ps after any change on either side, from the first
  // rise of rst_n on.
  wire [11:0] previous_pins = {previous_rd_clk, previous_rd_valid, previous_rd_data,
                               previous_host_ready, previous_host_error};
  wire [11:0] current_pins = {current_rd_clk, current_rd_valid, current_rd_data,
                              current_host_ready, current_host_error};

  task automatic fail_run();
    report_coverage();
    $display("COMPARE FAIL");
    $finish;
  endtask

  task automatic mismatch(input string pin, input logic [7:0] previous_value,
                          input logic [7:0] current_value);
    failures++;
    if (failures == 1) begin
      $error("pin %s differs at %0.3f ns (core cycle %0d): release 3.1 %b, release 4.0 %b (seed %0d, core_clk %0.3f ns)",
             pin, $realtime, cycle, previous_value, current_value, seed, period_ns);
      $display("MISMATCH pin %s time_ns %0.3f cycle %0d previous %b current %b seed %0d period_ns %0.3f",
               pin, $realtime, cycle, previous_value, current_value, seed, period_ns);
      fail_run();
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

  // Both designs take the same words from the same FIFO, or the steps that
  // measure D would mean nothing.
  always @(negedge core_clk)
    if (comparing && core_reset_n === 1'b1 && new_reset_n === 1'b1 && step !== new_step) begin
      failures++;
      $error("FIFO steps differ at %0.3f ns (core cycle %0d): release 3.1 %b, release 4.0 %b",
             $realtime, cycle, step, new_step);
      $display("ERROR FIFO steps differ at cycle %0d", cycle);
      fail_run();
    end

  // Latencies
  // A step, a packet's strobe and a readout's bin request each fall in the
  // first core_clk cycle that starts at least a fixed time after the edge
  // that caused it: the ADC rise that writes the word into the FIFO, the
  // host_clk rise that writes the packet into the command FIFO (the second
  // after its frame ends), and the rise that takes a readout word. That time is bounded from each observation and the
  // bounds are intersected: lo < latency <= hi.
  longint latency_lo [0:LATENCY_KINDS-1];
  longint latency_hi [0:LATENCY_KINDS-1];
  int     latency_samples [0:LATENCY_KINDS-1];
  int     latency_misses [0:LATENCY_KINDS-1];
  int     latency_agreed [0:LATENCY_KINDS-1];

  function automatic void learn_latency(input int kind, input longint cause_ps, input longint edge_ps);
    longint lo;
    longint hi;
    lo = edge_ps - period_ps - cause_ps;
    hi = edge_ps - cause_ps;
    if (latency_samples[kind] > 0 && lo < latency_hi[kind] && hi > latency_lo[kind]) begin
      if (lo > latency_lo[kind])
        latency_lo[kind] = lo;
      if (hi < latency_hi[kind])
        latency_hi[kind] = hi;
      latency_agreed[kind]++;
    end else begin
      if (latency_samples[kind] > 0)
        latency_misses[kind]++;
      latency_lo[kind] = lo;
      latency_hi[kind] = hi;
      latency_agreed[kind] = 0;
    end
    latency_samples[kind]++;
  endfunction

  // First host_clk rise at or after t, searched down from rise k
  function automatic longint host_rise_at(input longint t, input longint k);
    while (k > 0 && host_rise(k - 1) >= t)
      k--;
    while (host_rise(k) < t)
      k++;
    return k;
  endfunction

  // The core_clk rise of the cycle that an edge at cause_ps leads to, and
  // whether every latency within the bounds gives that rise
  function automatic longint predict_edge(input int kind, input longint cause_ps, output bit sure);
    longint early;
    longint late;
    early = core_edge_at(cause_ps + latency_lo[kind] + 1);
    late = core_edge_at(cause_ps + latency_hi[kind]);
    sure = latency_agreed[kind] >= 8 && early == late;
    return late;
  endfunction

  // Rises of an ADC word that put its FIFO step (three words earlier) into
  // the cycle that starts at edge_ps, on the 250 ps grid
  function automatic void rise_window(input longint edge_ps, output longint first, output longint last);
    first = edge_ps - period_ps - latency_lo[LATENCY_ADC];
    last = edge_ps - latency_hi[LATENCY_ADC];
    first = first + (250 - first % 250) % 250;
    last = last - last % 250;
  endfunction

  // ADC words
  // Every word has a global index. Its rise time is kept, and so is the
  // index of each word that starts a record, for the monitor to match the
  // steps with.
  longint rise_ring [0:RISE_SLOTS-1];
  longint adc_index;
  longint adc_last_rise;
  longint record_pushes [$];
  longint packet_ends [$];

  // Plans, by global index: a rise time, a push inside a record, and a
  // stretch before the word that puts a bubble after the step four words
  // earlier
  longint planned_rise [longint];
  bit     planned_ignored [longint];
  bit     planned_stretch [longint];
  longint protect_from;
  longint protect_to;

  // Records as driven
  longint record_start;
  longint next_push;
  bit     next_blank;
  bit     adc_resync;

  // Monitor: steps matched to words
  longint step_word;
  bit     step_word_known;

  // Coverage
  int     records [0:4];
  int     first_records;
  int     averaged_bubbles [0:RECORD_WORDS-1];
  longint steps;
  longint bubbles;
  int     resets [0:RESET_KINDS-1];
  int     resets_in_record [0:RESET_KINDS-1];
  int     readouts_started;
  int     readouts_done;
  longint readout_bytes;
  int     packets [0:7];
  int     bad_packets;
  int     ignored_pushes;
  longint adc_words;
  longint stretches;

  int     boundary_cells [0:NEXT_KINDS-1][0:GAPS-1][0:POSITIONS-1][0:1];
  int     boundary_unread [0:GAPS-1][0:POSITIONS-1][0:1];
  bit     unread_new;
  int     boundaries [0:NEXT_KINDS-1][0:GAPS-1];
  int     s2047_index [longint];
  int     d_at_record_end [0:MOVE_BINS-1];
  longint d_largest;
  int     event_cells [0:ANCHORS-1][0:EVENT_KINDS-1][0:OFFSETS-1];
  int     event_window [0:ANCHORS-1][0:EVENT_KINDS-1];
  int     event_window_wide [0:ANCHORS-1];
  int     anchors [0:ANCHORS-1][0:MOVE_BINS-1];
  int     completions_moved [0:MOVE_BINS-1];
  int     planned_trials [0:2];
  int     plan_failures;
  int     end_predictions;
  int     end_predictions_hit;

  // Offsets stepped at each anchor
  function automatic int offset_first(input int anchor);
    return anchor == ANCHOR_START ? -4 : -3;
  endfunction

  function automatic bit kind_at(input int anchor, input int kind);
    if (anchor == ANCHOR_M2)
      return kind == EVENT_REQUEST;
    return kind != EVENT_REQUEST;
  endfunction

  function automatic int move_bin(input longint moved);
    return moved >= MOVE_BINS - 1 ? MOVE_BINS - 1 : int'(moved);
  endfunction

  // Monitor
  // Everything is sampled in the middle of a core_clk cycle on release 3.1's
  // signals, which carry release 4.0's schedule.

  // Boundary windows of the last two averaged records
  typedef struct {
    bit     open;
    longint index;
    int     gap;
    int     next_kind;
    bit     bubble [0:31];
    bit     reset;
  } window_t;

  window_t windows [0:1];
  int      window_newest;
  bit      last_step;
  longint  last_step_index [0:1];
  bit      step_1;
  bit      step_2;

  // Busy falls and anchors
  bit      busy_31_last;
  bit      busy_40_last;
  longint  fall_31;
  longint  request_taken_at;
  logic [2:0] run_state_last;
  longint  s2047_cycle;
  longint  readout_moved;
  longint  readout_start_ps;
  longint  readout_length_ps;

  typedef struct {
    int     anchor;
    longint at;
    longint moved;
  } anchor_t;

  anchor_t pending [$];
  longint  event_cycles [0:EVENT_KINDS-1][$];

  function automatic void close_window(input int slot);
    int gap;
    int kind;
    if (windows[slot].open && !windows[slot].reset && windows[slot].gap >= 0 && windows[slot].gap < GAPS &&
        windows[slot].next_kind >= 0) begin
      gap = windows[slot].gap;
      kind = windows[slot].next_kind;
      boundaries[kind][gap]++;
      for (int position = 0; position < POSITIONS; position++) begin
        bit bubble;
        bubble = windows[slot].bubble[gap + position + 7];
        if (kind == NEXT_AVERAGED) begin
          if (boundary_cells[kind][gap][position][bubble] == 0)
            unread_new = 1'b1;
          boundary_unread[gap][position][bubble]++;
        end else begin
          boundary_cells[kind][gap][position][bubble]++;
        end
      end
    end
    windows[slot].open = 1'b0;
  endfunction

  function automatic void read_boundaries(input bit read);
    for (int gap = 0; gap < GAPS; gap++)
      for (int position = 0; position < POSITIONS; position++)
        for (int bubble = 0; bubble < 2; bubble++) begin
          if (read)
            boundary_cells[NEXT_AVERAGED][gap][position][bubble] += boundary_unread[gap][position][bubble];
          boundary_unread[gap][position][bubble] = 0;
        end
    unread_new = 1'b0;
  endfunction

  function automatic void open_window();
    window_newest = 1 - window_newest;
    close_window(window_newest);
    windows[window_newest].open = 1'b1;
    windows[window_newest].index = 0;
    windows[window_newest].gap = -1;
    windows[window_newest].next_kind = -1;
    windows[window_newest].reset = 1'b0;
    for (int i = 0; i < 32; i++)
      windows[window_newest].bubble[i] = 1'b0;
  endfunction

  // Release 3.1 would have started this readout readout_moved cycles
  // earlier and filled the readout FIFO as many cycles earlier. Its stream
  // takes follow from that, and its end comes as long after its final take
  // as ours. Returns -1 where this readout's stream did not start as
  // expected or the credit latency leaves the cycle in doubt.
  int ends_unknown;

  function automatic longint end_moved();
    longint shift;
    longint end_31;
    bit     sure;
    if (readout_moved == 0)
      return 0;
    if (stream_first_k < 0 || take_final_k < 0)
      return -1;
    shift = stream_first_k - stream_take_after(stream_full_ps - readout_moved * period_ps);
    end_31 = predict_edge(LATENCY_CREDIT, host_rise(take_final_k - shift), sure) +
             (cycle_ps - request_q0_ps);
    if (!sure)
      return -1;
    return (cycle_ps - end_31) / period_ps;
  endfunction

  // Anchors are judged three cycles after they pass, from the events around
  function automatic void judge(input anchor_t item);
    longint window_first;
    longint window_last;
    longint offset;
    case (item.anchor)
      ANCHOR_START: begin
        window_first = item.at - item.moved - 1;
        window_last = item.at - 2;
      end
      ANCHOR_END: begin
        window_first = item.at - item.moved + 1;
        window_last = item.at;
      end
      default: begin
        window_first = item.at - item.moved;
        window_last = item.at - 1;
      end
    endcase
    anchors[item.anchor][move_bin(item.moved)]++;
    if (item.moved == 0)
      return;
    for (int kind = 0; kind < EVENT_KINDS; kind++) begin
      if (!kind_at(item.anchor, kind))
        continue;
      for (int i = 0; i < event_cycles[kind].size(); i++) begin
        offset = event_cycles[kind][i] - item.at;
        if (offset >= offset_first(item.anchor) && offset < offset_first(item.anchor) + OFFSETS)
          event_cells[item.anchor][kind][offset - offset_first(item.anchor)]++;
        if (event_cycles[kind][i] >= window_first && event_cycles[kind][i] <= window_last) begin
          event_window[item.anchor][kind]++;
          if (item.moved >= 2)
            event_window_wide[item.anchor]++;
        end
      end
    end
  endfunction

  function automatic void note_event(input int kind);
    event_cycles[kind].push_back(cycle);
    while (event_cycles[kind].size() > 16)
      void'(event_cycles[kind].pop_front());
  endfunction

  // Readout end prediction: steady-state bin requests follow the host's
  // takes one for one, a take every second host_clk rise.
  // The stream starts once the host side sees the readout FIFO full, eight
  // entries behind its output register: the first host_clk rise after the
  // core's ninth write of the readout takes the pointer into the
  // synchronizer, and the stream's first take comes two rises later.
  longint take_k;
  longint take_final_k;
  longint stream_first_k;
  bit     stream_waiting;
  int     stream_writes;
  longint stream_full_ps;
  int     stream_full_cycles;
  int     stream_starts_off;

  function automatic longint stream_take_after(input longint full_ps);
    return host_rise_at(full_ps + period_ps + 1, host_k > 0 ? host_k : 0) + 2;
  endfunction
  longint request_q0_ps;
  longint end_k_final;
  longint end_predicted_ps;
  bit     end_predicted;
  int     done_latency;

  always @(negedge host_clk)
    if (comparing && stream_load === 1'b1) begin
      take_k = host_fall_k + 1;
      if (stream_waiting) begin
        stream_waiting = 1'b0;
        stream_first_k = take_k;
        if (stream_full_ps < 0 || take_k != stream_take_after(stream_full_ps)) begin
          stream_starts_off++;
          stream_first_k = -1;
        end
      end
    end

  always @(negedge core_clk) begin
    if (!comparing || core_reset_n !== 1'b1) begin
      step_1 = 1'b0;
      step_2 = 1'b0;
      last_step = 1'b0;
      busy_31_last = 1'b0;
      busy_40_last = 1'b0;
      run_state_last = ARMED;
      step_word_known = 1'b0;
      for (int slot = 0; slot < 2; slot++)
        if (windows[slot].open)
          windows[slot].reset = 1'b1;
      if (comparing)
        read_boundaries(1'b0);
    end else begin
      // Steps, bubbles and the words they take
      if (step)
        steps++;
      else
        bubbles++;
      if (!step && step_1 && step_2 && in_record && record_averaged)
        averaged_bubbles[word_index]++;
      step_2 = step_1;
      step_1 = step;

      if (!step && last_step)
        for (int slot = 0; slot < 2; slot++)
          if (windows[slot].open && last_step_index[slot] >= 2040 && last_step_index[slot] < 2072)
            windows[slot].bubble[last_step_index[slot] - 2040] = 1'b1;

      if (starts) begin
        while (record_pushes.size() > 0 &&
               cycle_ps - rise_ring[(record_pushes[0] + 3) % RISE_SLOTS] > 100_000)
          void'(record_pushes.pop_front());
        step_word_known = record_pushes.size() > 0 &&
                          rise_ring[(record_pushes[0] + 3) % RISE_SLOTS] < cycle_ps;
        if (step_word_known)
          step_word = record_pushes.pop_front();
      end else if (step) begin
        step_word++;
      end
      if (focus != FOCUS_GAPS && step && step_word_known && rise_ring[(step_word + 3) % RISE_SLOTS] < cycle_ps &&
          cycle_ps - rise_ring[(step_word + 3) % RISE_SLOTS] < 100_000)
        learn_latency(LATENCY_ADC, rise_ring[(step_word + 3) % RISE_SLOTS], cycle_ps);

      if (step) begin
        for (int slot = 0; slot < 2; slot++)
          if (windows[slot].open) begin
            windows[slot].index++;
            last_step_index[slot] = windows[slot].index;
            if (windows[slot].index > 2080)
              close_window(slot);
          end
        if (starts) begin
          for (int slot = 0; slot < 2; slot++)
            if (windows[slot].open && windows[slot].gap < 0 && windows[slot].index >= 2048) begin
              windows[slot].gap = int'(windows[slot].index - 2048);
              windows[slot].next_kind = average_start ? NEXT_AVERAGED : (held_off ? NEXT_HELD_OFF : -1);
            end
          if (average_start) begin
            open_window();
            last_step_index[window_newest] = 0;
          end
        end
      end
      last_step = step;

      if (starts) begin
        int kind;
        if (word_blank)
          kind = hold_taps ? 1 : 0;
        else if (average_start)
          kind = hold_taps ? 3 : 2;
        else
          kind = 4;
        records[kind]++;
        if (average_start && run_state == ARMED)
          first_records++;
      end

      // S(2047) and S(2048) of averaged records
      if (step && averaged_at[5] && word_c4 == 11'd2047) begin
        s2047_cycle = cycle;
        for (int slot = 0; slot < 2; slot++)
          if (windows[slot].open && windows[slot].index >= 2047 && windows[slot].index < 2070)
            s2047_index[windows[slot].index]++;
      end
      if (step && waiting_2048) begin
        d_at_record_end[move_bin(cycle - s2047_cycle)]++;
        if (cycle - s2047_cycle > d_largest)
          d_largest = cycle - s2047_cycle;
      end

      // Events
      if (packet_dropped)
        note_event(EVENT_DROPPED);
      if (ignored) begin
        note_event(EVENT_IGNORED);
        ignored_pushes++;
      end
      if (normal_start)
        note_event(EVENT_PUSH);
      if (readout_request)
        note_event(EVENT_REQUEST);
      if (command_valid) begin
        while (packet_ends.size() > 0 && cycle_ps - packet_ends[0] > 100_000)
          void'(packet_ends.pop_front());
        if (packet_ends.size() > 0 && cycle_ps > packet_ends[0])
          learn_latency(LATENCY_PACKET, packet_ends.pop_front(), cycle_ps + period_ps);
      end

      // Busy falls, requests and the moved anchors
      if (busy_31_last && !busy_31)
        fall_31 = cycle;
      if (readout_request && (run_state == ARMED || run_state == RUNNING || run_state == COMPLETE))
        request_taken_at = cycle;
      if (busy_40_last && !busy_40) begin
        if (run_state == RUNNING || run_state == DRAIN) begin
          anchor_t item;
          item.anchor = ANCHOR_M2;
          item.at = cycle;
          item.moved = cycle - fall_31;
          pending.push_back(item);
        end
      end
      if (run_state_last == RUNNING && run_state == COMPLETE)
        completions_moved[move_bin(cycle - 1 - fall_31)]++;
      if (readout_start) begin
        anchor_t item;
        read_boundaries(1'b1);
        readouts_started++;
        readout_start_ps = cycle_ps;
        readout_moved = 0;
        if (run_state_last == DRAIN) begin
          longint from;
          from = fall_31 > request_taken_at ? fall_31 : request_taken_at;
          readout_moved = cycle - (from + 1);
        end
        item.anchor = ANCHOR_START;
        item.at = cycle;
        item.moved = readout_moved;
        pending.push_back(item);
        end_predicted = 1'b0;
        stream_waiting = 1'b1;
        stream_first_k = -1;
        stream_writes = 0;
        stream_full_ps = -1;
      end
      if (readout_write && stream_waiting) begin
        stream_writes++;
        if (stream_writes == 9) begin
          stream_full_ps = cycle_ps;
          stream_full_cycles = int'((cycle_ps - readout_start_ps) / period_ps);
        end
      end
      if (readout_done) begin
        anchor_t item;
        readouts_done++;
        item.anchor = ANCHOR_END;
        item.at = cycle;
        item.moved = end_moved();
        if (item.moved >= 0)
          pending.push_back(item);
        else
          ends_unknown++;
        if (readouts_done > 0 && readout_start_ps > 0)
          readout_length_ps = cycle_ps - readout_start_ps;
        if (end_predicted) begin
          end_predictions++;
          if (cycle_ps == end_predicted_ps)
            end_predictions_hit++;
        end
        if (request_q0_ps > 0)
          done_latency = int'((cycle_ps - request_q0_ps) / period_ps);
      end
      while (pending.size() > 0 && cycle >= pending[0].at + 3)
        judge(pending.pop_front());

      // Bin requests against the host's takes
      if (bin_request) begin
        if (bin_count >= 13'd64 && take_k >= 0)
          learn_latency(LATENCY_CREDIT, host_rise(take_k), cycle_ps);
        if (bin_count == 13'd8191) begin
          request_q0_ps = cycle_ps;
          take_final_k = take_k;
        end
        if (bin_count == 13'd8191 - 13'd64) begin
          bit sure;
          end_k_final = take_k + 2 * 64;
          end_predicted_ps = predict_edge(LATENCY_CREDIT, host_rise(end_k_final), sure) +
                             longint'(done_latency) * period_ps;
          end_predicted = sure;
        end
      end

      busy_31_last = busy_31;
      busy_40_last = busy_40;
      run_state_last = run_state;
    end
  end

  always @(posedge host_clk or negedge host_clk) begin
    #5.0;
    if (comparing && previous_rd_valid === 1'b1)
      readout_bytes++;
  end

  // Coverage goals of each focus
  function automatic bit gaps_complete();
    for (int kind = 0; kind < NEXT_KINDS; kind++)
      for (int gap = 0; gap < GAPS; gap++)
        for (int position = 0; position < POSITIONS; position++)
          for (int bubble = 0; bubble < 2; bubble++)
            if (boundary_cells[kind][gap][position][bubble] == 0)
              return 1'b0;
    for (int word = 0; word < RECORD_WORDS; word++)
      if (averaged_bubbles[word] == 0)
        return 1'b0;
    for (int kind = 0; kind < RESET_KINDS; kind++)
      if (resets_in_record[kind] == 0)
        return 1'b0;
    return readouts_done >= 2 && bad_packets > 0 && ignored_pushes > 0;
  endfunction

  function automatic bit anchor_used(input int anchor);
    return focus == FOCUS_M2 ? anchor == ANCHOR_M2 : anchor != ANCHOR_M2;
  endfunction

  function automatic bit events_complete();
    for (int anchor = 0; anchor < ANCHORS; anchor++) begin
      if (!anchor_used(anchor))
        continue;
      for (int kind = 0; kind < EVENT_KINDS; kind++) begin
        if (!kind_at(anchor, kind))
          continue;
        if (event_window[anchor][kind] == 0)
          return 1'b0;
        for (int offset = 0; offset < OFFSETS; offset++)
          if (event_cells[anchor][kind][offset] == 0)
            return 1'b0;
      end
      if (event_window_wide[anchor] == 0)
        return 1'b0;
    end
    return long_stops() > 0;
  endfunction

  // Moved starts, or busy falls of M2 trials, with adc_clk stopped between
  // S(2047) and S(2048)
  function automatic int long_stops();
    int anchor;
    int count;
    anchor = focus == FOCUS_M2 ? ANCHOR_M2 : ANCHOR_START;
    count = 0;
    for (int bin = 5; bin < MOVE_BINS; bin++)
      count += anchors[anchor][bin];
    return count;
  endfunction

  function automatic bit coverage_complete();
    return focus == FOCUS_GAPS ? gaps_complete() : events_complete();
  endfunction

  // Report
  string focus_names [0:2] = '{"gaps", "readout", "m2"};
  string kind_names [0:4] = '{"blank, hold off   ", "blank, hold on    ", "averaged, hold off",
                              "averaged, hold on ", "not averaged      "};
  string next_names [0:NEXT_KINDS-1] = '{"averaged", "held off"};
  string event_names [0:EVENT_KINDS-1] = '{"bad packet ", "ignored    ", "record push", "request    "};
  string anchor_names [0:ANCHORS-1] = '{"readout start", "readout end  ", "M2 busy fall "};
  string reset_names [0:RESET_KINDS-1] = '{"all domains      ", "adc domain alone ",
                                            "host domain alone", "core domain alone"};

  function automatic string histogram(input int counts [0:MOVE_BINS-1]);
    string line;
    line = "";
    for (int bin = 0; bin < MOVE_BINS; bin++)
      if (counts[bin] > 0)
        line = {line, $sformatf(" %0d%s:%0d", bin, bin == MOVE_BINS - 1 ? "+" : "", counts[bin])};
    return line == "" ? " none" : line;
  endfunction

  task automatic report_coverage();
    int words;
    string line;
    $display("run: %s, seed %0d, core_clk %0.3f ns, %0.1f us simulated", focus_names[focus], seed, period_ns,
             $realtime / 1000.0);
    $display("compared: %0d core_clk cycles, %0d host_clk cycles, %0d pin checks", core_cycles,
             host_cycles, pin_checks);
    $display("steps %0d, bubbles %0d, ADC words %0d (%0d stretched)", steps, bubbles, adc_words, stretches);
    for (int kind = 0; kind < 5; kind++)
      $display("records %s %5d", kind_names[kind], records[kind]);
    $display("records first of a run %0d, ignored pushes %0d", first_records, ignored_pushes);
    line = "";
    foreach (s2047_index[index])
      line = {line, $sformatf(" %0d:%0d", index, s2047_index[index])};
    $display("S(2047) at the step of record word:%s", line);
    $display("D at record ends:%s, largest %0d", histogram(d_at_record_end), d_largest);
    for (int anchor = 0; anchor < ANCHORS; anchor++)
      $display("moves %s:%s", anchor_names[anchor], histogram(anchors[anchor]));
    $display("moves completion   :%s", histogram(completions_moved));
    $display("boundaries after an averaged record (those before an averaged one once a readout has read them):");
    for (int kind = 0; kind < NEXT_KINDS; kind++)
      for (int gap = 0; gap < GAPS; gap++) begin
        line = "";
        for (int position = 0; position < POSITIONS; position++)
          line = {line, $sformatf(" %0d/%0d", boundary_cells[kind][gap][position][1],
                                  boundary_cells[kind][gap][position][0])};
        $display("boundaries next %s, gap %0d: %3d, bubble/none at positions 0-7:%s", next_names[kind], gap,
                 boundaries[kind][gap], line);
      end
    for (int anchor = 0; anchor < ANCHORS; anchor++)
      for (int kind = 0; kind < EVENT_KINDS; kind++) begin
        if (!kind_at(anchor, kind))
          continue;
        line = "";
        for (int offset = 0; offset < OFFSETS; offset++)
          line = {line, $sformatf(" %3d", event_cells[anchor][kind][offset])};
        $display("events at %s, %s, offsets %0d to %0d:%s, in the moved window %0d", anchor_names[anchor],
                 event_names[kind], offset_first(anchor), offset_first(anchor) + OFFSETS - 1, line,
                 event_window[anchor][kind]);
      end
    $display("events in a moved window of 2 or more: start %0d, end %0d, M2 %0d", event_window_wide[0],
             event_window_wide[1], event_window_wide[2]);
    $display("trials: drain %0d, M2 %0d, end %0d, plans given up %0d, readout ends predicted %0d of %0d",
             planned_trials[0], planned_trials[1], planned_trials[2], plan_failures, end_predictions_hit,
             end_predictions);
    $display("readout streams off the expected host_clk rise %0d, moves of an end in doubt %0d",
             stream_starts_off, ends_unknown);
    $display("latencies (ps): ADC %0d to %0d (%0d misses), packet %0d to %0d (%0d), credit %0d to %0d (%0d)",
             latency_lo[0], latency_hi[0], latency_misses[0], latency_lo[1], latency_hi[1], latency_misses[1],
             latency_lo[2], latency_hi[2], latency_misses[2]);
    for (int from = 0; from < RECORD_WORDS; from += 512) begin
      words = 0;
      for (int word = from; word < from + 512; word++)
        if (averaged_bubbles[word] > 0)
          words++;
      $display("bubbles after averaged words %4d-%4d: %3d of 512 words", from, from + 511, words);
    end
    for (int kind = 0; kind < RESET_KINDS; kind++)
      $display("resets %s %3d, %3d in a record", reset_names[kind], resets[kind], resets_in_record[kind]);
    $display("readouts started %0d, ended %0d, %0d bytes at the pins", readouts_started, readouts_done,
             readout_bytes);
    $display("packets: STEP %0d, QUIET %0d, COUNT %0d, TEMPLATE %0d, READOUT %0d, HOLD %0d, bad %0d",
             packets[1], packets[2], packets[3], packets[4], packets[5], packets[6], bad_packets);
  endtask

  task automatic report_missing();
    if (focus == FOCUS_GAPS) begin
      for (int kind = 0; kind < NEXT_KINDS; kind++)
        for (int gap = 0; gap < GAPS; gap++)
          for (int position = 0; position < POSITIONS; position++)
            for (int bubble = 0; bubble < 2; bubble++)
              if (boundary_cells[kind][gap][position][bubble] == 0)
                $display("not covered: next %s, gap %0d, %s at position %0d", next_names[kind], gap,
                         bubble ? "bubble" : "no bubble", position);
      for (int word = 0; word < RECORD_WORDS; word++)
        if (averaged_bubbles[word] == 0)
          $display("not covered: bubble after averaged word %0d", word);
      for (int kind = 0; kind < RESET_KINDS; kind++)
        if (resets_in_record[kind] == 0)
          $display("not covered: reset of the %s in a record", reset_names[kind]);
      if (readouts_done < 2)
        $display("not covered: two readouts");
    end else begin
      for (int anchor = 0; anchor < ANCHORS; anchor++) begin
        if (!anchor_used(anchor))
          continue;
        for (int kind = 0; kind < EVENT_KINDS; kind++) begin
          if (!kind_at(anchor, kind))
            continue;
          if (event_window[anchor][kind] == 0)
            $display("not covered: %s at %s in the moved window", event_names[kind], anchor_names[anchor]);
          for (int offset = 0; offset < OFFSETS; offset++)
            if (event_cells[anchor][kind][offset] == 0)
              $display("not covered: %s at %s offset %0d", event_names[kind], anchor_names[anchor],
                       offset + offset_first(anchor));
        end
        if (event_window_wide[anchor] == 0)
          $display("not covered: an event at %s in a moved window of 2 or more", anchor_names[anchor]);
      end
      if (long_stops() == 0)
        $display("not covered: a trial with adc_clk stopped between S(2047) and S(2048)");
    end
  endtask

  // ADC words

  function automatic logic [7:0] code_of(input int base, input int noise);
    int code;
    code = 128 + base + (noise > 0 ? int'($urandom_range(0, 2 * noise)) - noise : 0);
    return code < 0 ? 8'd0 : (code > 255 ? 8'd255 : 8'(code));
  endfunction

  // Settings of the record being driven
  bit adc_record_mode;
  int adc_base_a;
  int adc_base_b;
  int adc_noise;
  bit adc_stretched;

  // A word's rise: a planned one, else 10 ns after the last word with any
  // stretch the plans or the bubble aims ask for, and never so late that a
  // planned word later on can no longer be reached.
  function automatic longint rise_of(input longint index);
    longint rise;
    longint stretch;
    longint target;
    if (planned_rise.exists(index))
      return planned_rise[index];
    stretch = 0;
    target = index - record_start - 4;
    if (planned_stretch.exists(index))
      stretch = period_ps + 250 * longint'($urandom_range(0, 8));
    else if (!adc_stretched && (index < protect_from || index > protect_to)) begin
      // Bubbles after averaged words not seen yet, and a few random pauses
      if (focus == FOCUS_GAPS && target >= 0 && target < RECORD_WORDS && averaged_bubbles[target] == 0 &&
          record_averaged && $urandom_range(0, 3) != 0)
        stretch = period_ps + 250 * longint'($urandom_range(0, 8));
      else if ($urandom_range(0, 199) == 0)
        stretch = 250 * longint'($urandom_range(1, 200));
    end
    rise = adc_last_rise + ADC_PERIOD + stretch;
    foreach (planned_rise[later])
      if (later > index) begin
        longint latest;
        latest = planned_rise[later] - ADC_PERIOD * (later - index);
        if (rise < latest - (later - index) * period_ps)
          rise = latest - (later - index) * period_ps;
        if (rise > latest)
          rise = latest;
        break;
      end
    rise = rise + (250 - rise % 250) % 250;
    return rise;
  endfunction

  // One word, driven at the falling edge before the rising edge that takes
  // it. A stopped adc_clk keeps the word until it runs again.
  task automatic drive_word(input bit push, input bit blank);
    longint rise;
    adc_index++;
    rise = rise_of(adc_index);
    adc_stretched = rise > adc_last_rise + ADC_PERIOD;
    if (adc_stretched)
      stretches++;
    adc_a = {code_of(adc_base_a, adc_noise), code_of(adc_base_a, adc_noise)};
    adc_b = {code_of(adc_base_b, adc_noise), code_of(adc_base_b, adc_noise)};
    adc_push = push;
    adc_blank = blank;
    adc_mode = push ? adc_record_mode : 1'($urandom_range(0, 1));
    wait_until_ps(rise);
    while (adc_hold) begin
      adc_stopped = 1'b1;
      rise += 2 * ADC_PERIOD;
      wait_until_ps(rise);
    end
    adc_stopped = 1'b0;
    adc_last_rise = rise;
    rise_ring[adc_index % RISE_SLOTS] = rise;
    planned_rise.delete(adc_index);
    planned_stretch.delete(adc_index);
    planned_ignored.delete(adc_index);
    adc_clk = 1'b1;
    adc_words++;
    wait_until_ps(rise + ADC_PERIOD / 2);
    adc_clk = 1'b0;
  endtask

  task automatic new_record_settings();
    int noises [0:3] = '{0, 3, 12, 127};
    adc_record_mode = 1'($urandom_range(0, 1));
    adc_base_a = int'($urandom_range(0, 80)) - 40;
    adc_base_b = int'($urandom_range(0, 80)) - 40;
    adc_noise = noises[$urandom_range(0, 3)];
  endtask

  // Trials of the events focus
  localparam int TRIAL_DRAIN = 0;
  localparam int TRIAL_M2 = 1;
  localparam int PHASE_WAIT = 0;
  localparam int PHASE_REQUESTED = 1;
  localparam int PHASE_PLANNED = 2;
  localparam int PHASE_READOUT = 3;

  int  trial;
  int  trial_phase;
  bit  drain_request;
  bit  end_planned;

  // Aimed packet for the host driver
  bit         aim_valid;
  longint     aim_first_k;
  logic [3:0] aim_nibbles [0:15];
  int         aim_length;
  int         aim_opcode;

  // Cells still open, for the choice of targets
  function automatic int open_offset(input int anchor, input int kind, input bit any);
    int choices [$];
    for (int offset = 0; offset < OFFSETS; offset++)
      if (event_cells[anchor][kind][offset] == 0)
        choices.push_back(offset + offset_first(anchor));
    if (choices.size() > 0)
      return choices[$urandom_range(0, choices.size() - 1)];
    return any ? offset_first(anchor) + int'($urandom_range(0, OFFSETS - 1)) : 99;
  endfunction

  // A record push and an ignored push for one trial: a pair of open offsets
  // with the ignored push inside the record the push starts, else an
  // ignored push early enough to need a record started before, else one
  // open offset of either.
  function automatic void pair_offsets(input int anchor, output int push, output int ignored);
    int pushes [$];
    int ignores [$];
    int pairs [$];
    int pick;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      if (event_cells[anchor][EVENT_PUSH][offset] == 0)
        pushes.push_back(offset + offset_first(anchor));
      if (event_cells[anchor][EVENT_IGNORED][offset] == 0)
        ignores.push_back(offset + offset_first(anchor));
    end
    foreach (pushes[i])
      foreach (ignores[j])
        if (ignores[j] > pushes[i])
          pairs.push_back(i * OFFSETS + j);
    push = 99;
    ignored = 99;
    if (pairs.size() > 0) begin
      pick = pairs[$urandom_range(0, pairs.size() - 1)];
      push = pushes[pick / OFFSETS];
      ignored = ignores[pick % OFFSETS];
    end else if (ignores.size() > 0 && (pushes.size() == 0 || $urandom_range(0, 1) == 0)) begin
      ignored = ignores[$urandom_range(0, ignores.size() - 1)];
    end else if (pushes.size() > 0) begin
      push = pushes[$urandom_range(0, pushes.size() - 1)];
    end
  endfunction

  function automatic int open_cells(input int anchor);
    int count;
    count = 0;
    for (int kind = 0; kind < EVENT_KINDS; kind++)
      if (kind_at(anchor, kind))
        for (int offset = 0; offset < OFFSETS; offset++)
          if (event_cells[anchor][kind][offset] == 0)
            count++;
    return count;
  endfunction

  // A bad packet: a wrong check nibble, a short or long frame, or an unknown
  // opcode
  function automatic int bad_packet(output logic [3:0] nibbles [0:15]);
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
    // A good check by chance would make it a real packet.
    if (fault != 3) begin
      logic [3:0] check;
      check = 4'h0;
      for (int i = 0; i < length; i++)
        check ^= nibbles[i];
      if (check == 4'h0)
        nibbles[length - 1] ^= 4'h1;
    end
    return length;
  endfunction

  // Placing words
  // Each target is a word whose FIFO step must fall in a given cycle. The
  // word three later sets that step, and its rise is placed as early as its
  // window and the 10 ns spacing allow. Returns 0 if a target cannot be met.
  function automatic bit place_words(input longint words [$], input longint edges [$]);
    longint rise;
    longint first;
    longint last;
    longint last_index;
    longint last_rise;
    longint placed [longint];
    last_index = adc_index;
    last_rise = adc_last_rise;
    foreach (planned_rise[index]) begin
      last_index = index;
      last_rise = planned_rise[index];
    end
    for (int i = 0; i < words.size(); i++) begin
      longint index;
      index = words[i] + 3;
      if (index <= last_index + (i == 0 ? 2 : 0))
        return 1'b0;
      rise_window(edges[i], first, last);
      rise = last_rise + ADC_PERIOD * (index - last_index);
      if (rise < first)
        rise = first;
      if (rise > last)
        return 1'b0;
      placed[index] = rise;
      last_index = index;
      last_rise = rise;
    end
    foreach (placed[index])
      planned_rise[index] = placed[index];
    return 1'b1;
  endfunction

  // Whether a readout that starts at start_ps, moved cycles after release
  // 3.1's start, begins its stream a host_clk rise later than 3.1's, so that
  // its end moves too
  function automatic bit end_would_move(input longint start_ps, input int moved);
    longint full_ps;
    if (stream_full_cycles == 0)
      return 1'b1;
    full_ps = start_ps + longint'(stream_full_cycles) * period_ps;
    return stream_take_after(full_ps) != stream_take_after(full_ps - longint'(moved) * period_ps);
  endfunction

  // Start and M2 trials
  // R1 is the averaged record being driven. Its S(2048) is the step of word
  // 2054, so busy falls two cycles later and a readout that waits in DRAIN
  // starts in the cycle after that. An aimed packet is placed first, on the
  // host's edges, and the ADC words are placed around the cycle it reaches.
  task automatic plan_record_end(input int kind, output bit done);
    longint base;
    longint words [$];
    longint edges [$];
    longint arrival;
    longint edge_54;
    longint first_k;
    int     moved;
    int     packet_offset;
    int     push_offset;
    int     ignored_offset;
    int     length;
    bit     sure;
    bit     placed;
    logic [3:0] nibbles [0:15];

    // D of 1 or 2, or adc_clk stopped between S(2047) and S(2048) for 5 to
    // 40 core cycles
    base = record_start;
    moved = $urandom_range(0, 1) == 0 ? 2 : 1;
    if ($urandom_range(0, 4) == 0)
      moved = $urandom_range(5, 40);
    if (kind == TRIAL_DRAIN) begin
      packet_offset = open_offset(ANCHOR_START, EVENT_DROPPED, 1'b1);
      length = bad_packet(nibbles);
      if (event_window_wide[ANCHOR_START] == 0 && $urandom_range(0, 1) == 0) begin
        moved = 2;
        packet_offset = -2 - int'($urandom_range(0, 1));
      end
    end else begin
      packet_offset = open_offset(ANCHOR_M2, EVENT_REQUEST, 1'b1);
      if (event_window_wide[ANCHOR_M2] == 0 && $urandom_range(0, 1) == 0) begin
        moved = 2;
        packet_offset = -1 - int'($urandom_range(0, 1));
      end
      push_offset = 99;
      ignored_offset = 99;
      nibbles[0] = 4'h5;
      nibbles[1] = 4'h5;
      length = 2;
    end
    if (kind == TRIAL_DRAIN)
      pair_offsets(ANCHOR_START, push_offset, ignored_offset);
    if (push_offset == -4 || (push_offset == 99 && ignored_offset == -4))
      moved = 1;
    protect_from = base + 2030;
    protect_to = base + 2080;

    // Words 2053 and 2054 set D, each event word follows at its offset
    placed = 1'b0;
    first_k = host_fall_k + 24;
    for (longint k = first_k; k < first_k + 200 && !placed; k++) begin
      arrival = predict_edge(LATENCY_PACKET, host_rise(k + length + 2), sure);
      if (!sure)
        continue;
      if (kind == TRIAL_DRAIN)
        edge_54 = arrival - longint'(packet_offset + 3) * period_ps;
      else
        edge_54 = arrival - longint'(packet_offset + 2) * period_ps;
      // A readout whose end moves too, while end offsets are open
      if (kind == TRIAL_DRAIN && (open_cells(ANCHOR_END) > 0 || event_window_wide[ANCHOR_END] == 0) &&
          k < first_k + 150 && !end_would_move(edge_54 + 3 * period_ps, moved))
        continue;
      words = {};
      edges = {};
      words.push_back(base + 2053);
      edges.push_back(edge_54 - longint'(moved) * period_ps);
      words.push_back(base + 2054);
      edges.push_back(edge_54);
      if (push_offset != 99 && push_offset + 3 > 0) begin
        words.push_back(base + 2055);
        edges.push_back(edge_54 + longint'(push_offset + 3) * period_ps);
      end
      if (ignored_offset != 99 && ignored_offset + 3 > 0) begin
        words.push_back(base + 2055 + (push_offset != 99 && push_offset + 3 > 0 ? 1 : 0));
        edges.push_back(edge_54 + longint'(ignored_offset + 3) * period_ps);
      end
      placed = place_words(words, edges);
      if (placed) begin
        aim_first_k = k;
        aim_length = length;
        for (int i = 0; i < 16; i++)
          aim_nibbles[i] = nibbles[i];
        aim_opcode = kind == TRIAL_DRAIN ? -1 : 5;
        aim_valid = 1'b1;
      end
    end
    done = placed;
    if (!placed) begin
      plan_failures++;
      return;
    end
    planned_trials[kind]++;

    // The next record: a held-off push and an ignored push where asked for.
    // Offsets at or before S(2048) put the event on word 2053 or 2054.
    if (kind == TRIAL_M2) begin
      next_push = base + 2048 + 16;
    end else if (push_offset != 99) begin
      next_push = push_offset + 3 > 0 ? base + 2055 : (push_offset == -3 ? base + 2054 : base + 2053);
    end else begin
      next_push = base + 2048 + $urandom_range(0, 3);
    end
    next_blank = 1'b0;
    if (ignored_offset != 99) begin
      longint word;
      if (ignored_offset + 3 > 0)
        word = base + 2055 + (push_offset != 99 && push_offset + 3 > 0 ? 1 : 0);
      else
        word = ignored_offset == -3 ? base + 2054 : base + 2053;
      if (word > next_push)
        planned_ignored[word] = 1'b1;
    end
  endtask

  // End trial: a record push and an ignored push inside it, placed around
  // the predicted readout_done, and a bad packet on the host edge nearest
  // an open offset.
  task automatic plan_readout_end();
    longint words [$];
    longint edges [$];
    longint push_word;
    longint best_k;
    longint best_hold;
    int     push_offset;
    int     ignored_offset;
    int     packet_offset;
    int     length;
    bit     sure;
    logic [3:0] nibbles [0:15];

    end_planned = 1'b1;
    planned_trials[2]++;
    pair_offsets(ANCHOR_END, push_offset, ignored_offset);
    if (push_offset == 99)
      push_offset = ignored_offset != 99 ? ignored_offset - 2 : open_offset(ANCHOR_END, EVENT_PUSH, 1'b1);
    if (readout_moved >= 2 && event_window_wide[ANCHOR_END] == 0) begin
      push_offset = -int'($urandom_range(0, 1));
      if (ignored_offset <= push_offset)
        ignored_offset = 99;
    end
    push_word = adc_index + longint'((end_predicted_ps + longint'(push_offset) * period_ps - adc_last_rise) /
                                     ADC_PERIOD) - 8;
    words.push_back(push_word);
    edges.push_back(end_predicted_ps + longint'(push_offset) * period_ps);
    if (ignored_offset != 99) begin
      words.push_back(push_word + 1);
      edges.push_back(end_predicted_ps + longint'(ignored_offset) * period_ps);
    end
    if (place_words(words, edges)) begin
      next_push = push_word;
      next_blank = 1'b0;
      if (ignored_offset != 99)
        planned_ignored[push_word + 1] = 1'b1;
      protect_from = push_word - 20;
      protect_to = push_word + 20;
    end else begin
      plan_failures++;
    end

    // A bad packet written into the command FIFO one or two host rises after
    // the one that frees the last credit, with the low phase before it held
    // long enough to land the packet at an open offset
    length = bad_packet(nibbles);
    packet_offset = open_offset(ANCHOR_END, EVENT_DROPPED, 1'b1);
    if (readout_moved >= 2 && event_window_wide[ANCHOR_END] == 0)
      packet_offset = -int'($urandom_range(0, 1));
    best_k = -1;
    best_hold = 0;
    for (longint later = 1; later <= 2 && best_k < 0; later++)
      for (longint hold = 0; hold <= 25000 && best_k < 0; hold += 250) begin
        longint rise;
        longint arrival;
        rise = host_rise(end_k_final + later - 1) + host_phase(end_k_final + later - 1, 0) +
               host_phase(end_k_final + later - 1, 1) + hold;
        arrival = predict_edge(LATENCY_PACKET, rise, sure);
        if (sure && arrival == end_predicted_ps + longint'(packet_offset) * period_ps) begin
          best_k = end_k_final + later - 2 - length;
          best_hold = hold;
        end
      end
    if (best_k >= host_fall_k + 24 && !aim_valid) begin
      hold_host_low(best_k + length + 1, best_hold);
      aim_first_k = best_k;
      aim_length = length;
      for (int i = 0; i < 16; i++)
        aim_nibbles[i] = nibbles[i];
      aim_opcode = -1;
      aim_valid = 1'b1;
    end
  endtask

  // Next record after the one being driven, decided near its end
  task automatic plan_next_record();
    int    gap;
    int    kind;
    int    open [$];

    next_blank = $urandom_range(0, 99) < 30;
    if (focus != FOCUS_GAPS) begin
      bit done;
      done = 1'b0;
      if (trial == TRIAL_DRAIN && trial_phase == PHASE_REQUESTED && run_state == DRAIN)
        plan_record_end(TRIAL_DRAIN, done);
      else if (trial == TRIAL_M2 && trial_phase == PHASE_WAIT && run_state == RUNNING && record_averaged &&
               !record_first)
        plan_record_end(TRIAL_M2, done);
      if (done) begin
        trial_phase = PHASE_PLANNED;
        return;
      end
      // Records in a readout stop well before its end, which is placed on
      // its own.
      if (run_state == READOUT || run_state == DRAIN) begin
        longint end_guess;
        end_guess = readout_start_ps + (readout_length_ps > 0 ? readout_length_ps : 330_000_000);
        if (adc_last_rise + 2 * RECORD_WORDS * ADC_PERIOD > end_guess - 5_000_000) begin
          next_push = -1;
          return;
        end
      end
      next_blank = trial_phase == PHASE_WAIT ? 1'b0 : next_blank;
      next_push = record_start + RECORD_WORDS + $urandom_range(0, 40);
      return;
    end

    // Gaps focus: after an averaged record, a gap of 0 to 3 words with
    // bubbles aimed at the positions still open for the kind of the next
    // record.
    if (adc_resync || !record_averaged || !in_record) begin
      next_push = record_start + RECORD_WORDS + (adc_resync ? 40 : $urandom_range(0, 60));
      adc_resync = 1'b0;
      return;
    end
    kind = (run_state == RUNNING && records_left != 0) ? NEXT_AVERAGED : NEXT_HELD_OFF;
    for (int g = 0; g < GAPS; g++)
      for (int position = 0; position < POSITIONS; position++)
        if (boundary_cells[kind][g][position][1] == 0 || boundary_cells[kind][g][position][0] == 0) begin
          open.push_back(g);
          break;
        end
    gap = open.size() > 0 && $urandom_range(0, 9) != 0 ? open[$urandom_range(0, open.size() - 1)] :
          int'($urandom_range(0, GAPS - 1));
    next_push = record_start + RECORD_WORDS + gap;
    next_blank = 1'b0;
    protect_from = record_start + 2051;
    protect_to = record_start + 2062;
    // Bubble after the step of record word 2047 + gap + position: a stretch
    // before the word four later. Positions two apart, so each bubble
    // follows a step.
    begin
      int last;
      last = -2;
      for (int position = 0; position < POSITIONS; position++)
        if (boundary_cells[kind][gap][position][1] == 0 && position > last + 1 && $urandom_range(0, 3) != 0) begin
          planned_stretch[record_start + 2047 + gap + position + 4] = 1'b1;
          last = position;
        end
    end
  endtask

  // Idle words when no next record is decided: the readout end trial, or a
  // record once the readout is over.
  task automatic plan_idle();
    if (focus == FOCUS_GAPS)
      return;
    if (trial_phase == PHASE_READOUT && end_predicted && !end_planned &&
        end_predicted_ps > adc_last_rise + 400_000) begin
      plan_readout_end();
      return;
    end
    if (trial_phase == PHASE_WAIT && run_state != READOUT && run_state != DRAIN)
      next_push = adc_index + 1 + $urandom_range(0, 20);
    else if (trial_phase == PHASE_READOUT && !end_planned &&
             adc_last_rise + 2 * RECORD_WORDS * ADC_PERIOD < readout_start_ps +
             (readout_length_ps > 0 ? readout_length_ps : 330_000_000) - 5_000_000)
      next_push = adc_index + 1 + $urandom_range(0, 200);
  endtask

  initial begin : adc_driver
    bit     push;
    bit     blank;
    longint word;
    adc_clk = 1'b0;
    adc_a = 16'h8080;
    adc_b = 16'h8080;
    adc_push = 1'b0;
    adc_blank = 1'b0;
    adc_mode = 1'b0;
    adc_index = -1;
    adc_last_rise = ADC_FIRST - ADC_PERIOD;
    adc_stopped = 1'b0;
    adc_stretched = 1'b0;
    record_start = -RECORD_WORDS;
    protect_from = -1;
    protect_to = -1;
    adc_resync = 1'b0;
    new_record_settings();
    #0.05;
    if (listing)
      disable adc_driver;
    next_push = 40;
    next_blank = 1'b0;
    forever begin
      word = adc_index + 1;
      push = 1'b0;
      blank = 1'($urandom_range(0, 1));
      if (word == next_push) begin
        push = 1'b1;
        blank = next_blank;
        record_start = word;
        record_pushes.push_back(word);
        new_record_settings();
        next_push = -2;
      end else if (planned_ignored.exists(word)) begin
        push = 1'b1;
      end else if (word - record_start > 0 && word - record_start < RECORD_WORDS - 8 &&
                   (word < protect_from || word > protect_to) && $urandom_range(0, 8191) == 0) begin
        push = 1'b1;
      end
      drive_word(push, blank);

      // Decisions along the record being driven
      // The trial's record reads its bins, so it is not the first of its run.
      if (word - record_start == 300 && focus != FOCUS_GAPS && trial == TRIAL_DRAIN &&
          trial_phase == PHASE_WAIT && run_state == RUNNING && record_averaged && !record_first) begin
        drain_request = 1'b1;
        trial_phase = PHASE_REQUESTED;
      end
      if (word - record_start == 1975 && next_push == -2)
        plan_next_record();
      if (next_push == -2 && word - record_start >= RECORD_WORDS + 2)
        next_push = -1;
      if (next_push == -1)
        plan_idle();
    end
  end

  // Trials move on with the readouts of the reference.
  always @(negedge core_clk)
    if (comparing && focus != FOCUS_GAPS) begin
      if (readout_start) begin
        trial_phase = PHASE_READOUT;
        end_planned = 1'b0;
      end
      if (readout_done) begin
        trial_phase = PHASE_WAIT;
      end
    end

  // Command packets

  task automatic service_aim();
    if (aim_valid && host_fall_k + 1 > aim_first_k) begin
      aim_valid = 1'b0;
      plan_failures++;
    end
    if (aim_valid && host_fall_k + 1 == aim_first_k) begin
      aim_valid = 1'b0;
      if (aim_opcode == 5)
        packets[5]++;
      else
        bad_packets++;
      send_packet(aim_nibbles, aim_length);
    end
  endtask

  task automatic host_wait(input int falls);
    repeat (falls) begin
      @(negedge host_clk);
      service_aim();
    end
  endtask

  task automatic send_packet(input logic [3:0] nibbles [0:15], input int length);
    for (int i = 0; i < length; i++) begin
      @(negedge host_clk);
      cmd_frame = 1'b1;
      cmd_data = nibbles[i];
    end
    @(negedge host_clk);
    cmd_frame = 1'b0;
    cmd_data = 4'h0;
    packet_ends.push_back(host_rise(host_fall_k + 2));
  endtask

  // A packet goes only if it ends a cycle before an aimed one begins.
  task automatic host_send(input logic [3:0] nibbles [0:15], input int length);
    while (aim_valid && host_fall_k + length + 2 >= aim_first_k)
      host_wait(1);
    send_packet(nibbles, length);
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
    host_send(nibbles, payload_nibbles + 2);
  endtask

  task automatic send_bad_packet();
    logic [3:0] nibbles [0:15];
    int length;
    length = bad_packet(nibbles);
    bad_packets++;
    host_send(nibbles, length);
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
      host_wait($urandom_range(0, 2));
    end
  endtask

  // Records a run takes in the gaps focus: runs of several records while
  // boundaries between averaged records are still open, single records for
  // the held-off ones
  function automatic int count_of_run();
    bit averaged_open;
    bit held_open;
    averaged_open = 1'b0;
    held_open = 1'b0;
    for (int gap = 0; gap < GAPS; gap++)
      for (int position = 0; position < POSITIONS; position++)
        for (int bubble = 0; bubble < 2; bubble++) begin
          if (boundary_cells[NEXT_AVERAGED][gap][position][bubble] == 0)
            averaged_open = 1'b1;
          if (boundary_cells[NEXT_HELD_OFF][gap][position][bubble] == 0)
            held_open = 1'b1;
        end
    if (averaged_open && (!held_open || $urandom_range(0, 3) == 0))
      return $urandom_range(5, 8);
    return $urandom_range(1, 3);
  endfunction

  int  run_records;
  bit  count_due;
  bit  rearm_reset;

  initial begin : host_driver
    int choice;
    bit complete_seen;
    cmd_frame = 1'b0;
    cmd_data = 4'h0;
    #0.05;
    if (listing)
      disable host_driver;
    wait (comparing);
    #200.0;
    @(negedge host_clk);
    count_due = 1'b1;
    complete_seen = 1'b0;
    forever begin
      host_wait($urandom_range(0, 40) < 30 ? $urandom_range(0, 3) : $urandom_range(4, 200));

      // Run control
      if (count_due && core_reset_n === 1'b1) begin
        count_due = 1'b0;
        host_wait(4);
        run_records = focus == FOCUS_GAPS ? count_of_run() : 60000;
        send_command(4'h3, {16'd0, 16'(run_records - 1)}, 4);
        continue;
      end
      if (focus != FOCUS_GAPS && drain_request) begin
        drain_request = 1'b0;
        send_command(4'h5, 0, 0);
        continue;
      end
      if (focus == FOCUS_GAPS && run_state == COMPLETE && !complete_seen && core_reset_n === 1'b1) begin
        complete_seen = 1'b1;
        if (unread_new || readouts_done < 2) begin
          send_command(4'h5, 0, 0);
          count_due = 1'b1;
        end else begin
          rearm_reset = 1'b1;
        end
        continue;
      end
      if (run_state != COMPLETE)
        complete_seen = 1'b0;

      choice = $urandom_range(0, 199);
      if (choice < 30)
        send_command(4'h1, {24'd0, 4'($urandom_range(0, 15)), 4'($urandom_range(0, 15))}, 2);
      else if (choice < 50)
        send_command(4'h2, {8'd0, 12'($urandom_range(0, 2100)),
                            12'($urandom_range(0, 3) == 0 ? 0 : $urandom_range(0, 2100))}, 6);
      else if (choice < 110)
        send_command(4'h6, {28'd0, 4'($urandom_range(0, 15))}, 1);
      else if (choice < 130)
        send_bad_packet();
      else
        send_templates();
    end
  end

  // Resets
  // The gaps focus re-arms a completed run of one record with a reset
  // inside the held-off record that follows, each kind in turn, with rst_n
  // low for the shortest time the interface allows. For a domain alone, its
  // clock stops before rst_n falls and runs again some time after it rises,
  // and the other two leave reset at once. Release 4.0 writes a bin pair
  // later than 3.1 writes its bins, and the bins are undefined after every
  // reset, so no readout is asked for until a run has written them again.
  task automatic pulse_reset(input int kind);
    wait_until_ps(reset_grid_ps());
    resets[kind]++;
    if (in_record)
      resets_in_record[kind]++;
    rst_n = 1'b0;
    #(RESET_LOW_NS);
    rst_n = 1'b1;
    count_due = 1'b1;
    adc_resync = 1'b1;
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
      wait (rearm_reset);
      do
        @(negedge core_clk);
      while (!(in_record && word_index >= 8 && word_index < 1900));
      #(real'($urandom_range(0, 200)));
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
      rearm_reset = 1'b0;
      domain_reset(order[next]);
      next++;
    end
  end

  // Run control
  // The run goes on until every required item is covered and at least
  // +min_us have passed, or fails at +max_us.
  initial begin : control
    bit complete;
    string focus_name;
    seed = 0;
    min_us = 500.0;
    max_us = 12000.0;
    focus_name = "gaps";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("min_us=%f", min_us));
    void'($value$plusargs("max_us=%f", max_us));
    void'($value$plusargs("focus=%s", focus_name));
    focus = focus_name == "readout" ? FOCUS_READOUT : (focus_name == "m2" ? FOCUS_M2 : FOCUS_GAPS);
    listing = $test$plusargs("list_state");
    comparing = 1'b0;
    failures = 0;
    core_hold = 1'b0;
    host_hold = 1'b0;
    adc_hold = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    trial = focus == FOCUS_M2 ? TRIAL_M2 : TRIAL_DRAIN;
    trial_phase = PHASE_WAIT;
    aim_valid = 1'b0;
    drain_request = 1'b0;
    end_planned = 1'b0;
    end_predicted = 1'b0;
    done_latency = 7;
    take_k = -1;
    take_final_k = -1;
    stream_first_k = -1;
    stream_waiting = 1'b0;
    stream_full_cycles = 0;
    stream_starts_off = 0;
    ends_unknown = 0;
    request_q0_ps = 0;
    readout_start_ps = 0;
    readout_length_ps = 0;
    fall_31 = 0;
    d_largest = 0;
    request_taken_at = -100;
    window_newest = 0;
    rearm_reset = 1'b0;
    count_due = 1'b0;
    for (int i = 0; i < RISE_SLOTS; i++)
      rise_ring[i] = 0;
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
