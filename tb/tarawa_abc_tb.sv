// Self-checking top-level testbench of tarawa-abc
`timescale 1ns/1ps

module tarawa_abc_tb;

  localparam int STREAM_WORDS = 8196;
  localparam int STREAM_BYTES = 4 * STREAM_WORDS;
  localparam int MAX_STREAMS = 256;
  localparam int MAX_EXPECTED = 40 * STREAM_WORDS;
  localparam int MAX_RINGS = 8;
  localparam int MAX_ADC_LINES = 2000;
  localparam int MAX_PACKETS = 24576;
  localparam int MAX_CONTROL = 400;
  localparam int MAX_SEGMENTS = 256;
  localparam int MAX_PATHS = 64;
  localparam int MAX_READOUTS = 16;
  localparam int MAX_CHECKS = 48;
  localparam int MAX_REPORTS = 40;
  localparam int MAX_STOPS = 8;

  // clock phases in ps, as the case generator has them
  localparam longint ADC_FIRST = 2250;
  localparam longint ADC_HIGH = 5000;
  localparam longint HOST_FIRST = 5000;
  localparam longint CORE_FIRST = 1001;

  logic        core_clk;
  logic        adc_clk;
  logic [15:0] adc_a;
  logic [15:0] adc_b;
  logic        adc_push;
  logic        adc_blank;
  logic        adc_mode;
  logic        host_clk;
  logic        cmd_frame;
  logic [3:0]  cmd_data;
  wire         rd_clk;
  wire         rd_valid;
  wire  [7:0]  rd_data;
  wire         host_ready;
  wire         host_error;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;

  tarawa_abc dut (
    .core_clk   (core_clk),
    .adc_clk    (adc_clk),
    .adc_a      (adc_a),
    .adc_b      (adc_b),
    .adc_push   (adc_push),
    .adc_blank  (adc_blank),
    .adc_mode   (adc_mode),
    .host_clk   (host_clk),
    .cmd_frame  (cmd_frame),
    .cmd_data   (cmd_data),
    .rd_clk     (rd_clk),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .host_ready (host_ready),
    .host_error (host_error),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  // case files
  string folder;
  string test_name;
  string cases_root;
  int    seed;

  logic [35:0] expected [0:MAX_EXPECTED-1];
  int stream_offset [0:MAX_STREAMS-1];
  int stream_words [0:MAX_STREAMS-1];
  int streams;
  logic [31:0] rings [0:MAX_RINGS*512-1];

  int segments;
  int path_count [0:MAX_SEGMENTS-1];
  int path_readouts [0:MAX_SEGMENTS*MAX_PATHS-1];
  int path_checks [0:MAX_SEGMENTS*MAX_PATHS-1];
  int path_stream [0:MAX_SEGMENTS*MAX_PATHS*MAX_READOUTS-1];
  int path_min_bytes [0:MAX_SEGMENTS*MAX_PATHS*MAX_READOUTS-1];
  int path_max_bytes [0:MAX_SEGMENTS*MAX_PATHS*MAX_READOUTS-1];
  byte path_value [0:MAX_SEGMENTS*MAX_PATHS*MAX_CHECKS-1];

  string  adc_kind [0:MAX_ADC_LINES-1];
  longint adc_field [0:MAX_ADC_LINES-1][0:8];
  int     adc_lines;

  longint packet_trigger [0:MAX_PACKETS-1];
  int     packet_edge [0:MAX_PACKETS-1];
  int     packet_length [0:MAX_PACKETS-1];
  logic [3:0] packet_nibble [0:MAX_PACKETS-1][0:15];
  int     packets;

  string  control_kind [0:MAX_CONTROL-1];
  longint control_time [0:MAX_CONTROL-1];
  longint control_time2 [0:MAX_CONTROL-1];
  string  control_signal [0:MAX_CONTROL-1];
  int     control_lines;

  // core_clk has no rising edge inside these windows
  longint stop_from [0:MAX_STOPS-1];
  longint stop_to [0:MAX_STOPS-1];
  int     stops;

  // host_clk and adc_clk have none inside these
  longint host_stop_from [0:MAX_STOPS-1];
  longint host_stop_to [0:MAX_STOPS-1];
  int     host_stops;
  longint adc_stop_from [0:MAX_STOPS-1];
  longint adc_stop_to [0:MAX_STOPS-1];
  int     adc_stops;

  // run state of the bench
  int     failures;
  int     reports;
  int     segment;
  logic [MAX_PATHS-1:0] live;
  int     readout_index;
  int     check_index;
  bit     in_readout;
  int     byte_index;
  int     reference_path;
  int     readout_mismatches;
  longint host_edges;
  longint host_edges_at_rise;
  longint last_fall;
  longint last_rise;
  bit     case_done;
  bit     loaded;
  real    core_half_ns;

  // workload figures
  bit     figure_armed;
  longint figure_start_ps;
  real    figure_push_ns;
  real    figure_ready_ns;
  bit     figure_ready_seen;
  bit     figure_msps_done;
  real    request_ns;
  bit     request_seen;
  bit     readout_figure_done;
  int     readouts_done;
  logic [31:0] header_word0;
  logic [31:0] header [0:3];
  longint bytes_compared;
  int     checks_done;

  function automatic real now_ps();
    return $realtime * 1000.0;
  endfunction

  task automatic wait_until_ps(input longint target);
    real delta;
    delta = (real'(target) - now_ps()) / 1000.0;
    if (delta > 0.0)
      #(delta);
  endtask

  task automatic fail(input string text);
    failures++;
    if (reports < MAX_REPORTS) begin
      reports++;
      $display("FAIL at %0.3f ns: %s", $realtime, text);
    end
  endtask

  // file reading

  function automatic bit content_line(input string line);
    return line.len() > 1 && line.getc(0) != "#" && line.getc(0) != "/";
  endfunction

  task automatic read_adc(input string path);
    int fd;
    string line;
    string kind;
    longint f [0:8];
    int got;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"can't open ", path});
      return;
    end
    adc_lines = 0;
    while ($fgets(line, fd) > 0) begin
      if (!content_line(line))
        continue;
      for (int i = 0; i < 9; i++)
        f[i] = 0;
      void'($sscanf(line, "%s", kind));
      if (kind == "stretch")
        got = $sscanf(line, "%s %d", kind, f[0]) - 1;
      else
        got = $sscanf(line, "%s %d %d %d %d %d %d %d %d %d", kind, f[0], f[1], f[2], f[3],
                      f[4], f[5], f[6], f[7], f[8]) - 1;
      if (got != (kind == "stretch" ? 1 : 9)) begin
        fail({"bad ADC line: ", line});
        break;
      end
      if (adc_lines >= MAX_ADC_LINES) begin
        fail("too many ADC lines");
        break;
      end
      adc_kind[adc_lines] = kind;
      for (int i = 0; i < 9; i++)
        adc_field[adc_lines][i] = f[i];
      adc_lines++;
    end
    $fclose(fd);
  endtask

  task automatic read_host(input string path);
    int fd;
    string line;
    string kind;
    string text;
    longint trigger;
    int edge_number;
    int length;
    int digit;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"can't open ", path});
      return;
    end
    packets = 0;
    while ($fgets(line, fd) > 0) begin
      if (!content_line(line))
        continue;
      void'($sscanf(line, "%s %d %d %d %s", kind, trigger, edge_number, length, text));
      if (packets >= MAX_PACKETS || length > 16 || length < 1) begin
        fail("bad packet line");
        break;
      end
      packet_trigger[packets] = trigger;
      packet_edge[packets] = edge_number;
      packet_length[packets] = length;
      for (int i = 0; i < length; i++) begin
        digit = text.getc(i);
        packet_nibble[packets][i] = (digit >= "A") ? 4'(digit - "A" + 10) : 4'(digit - "0");
      end
      packets++;
    end
    $fclose(fd);
  endtask

  task automatic read_control(input string path);
    int fd;
    string line;
    string kind;
    string signal;
    longint t1;
    longint t2;
    int got;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"can't open ", path});
      return;
    end
    control_lines = 0;
    while ($fgets(line, fd) > 0) begin
      if (!content_line(line))
        continue;
      signal = "";
      t2 = 0;
      got = $sscanf(line, "%s %d %s", kind, t1, signal);
      if (kind == "reset" || kind == "stop") begin
        signal = "";
        void'($sscanf(line, "%s %d %d %s", kind, t1, t2, signal));
      end
      if (kind == "stop") begin
        if (stops >= MAX_STOPS || host_stops >= MAX_STOPS || adc_stops >= MAX_STOPS ||
            t2 <= t1 || !(signal inside {"", "host_clk", "adc_clk"})) begin
          fail({"bad stop line: ", line});
          break;
        end
        if (signal == "host_clk") begin
          host_stop_from[host_stops] = t1;
          host_stop_to[host_stops] = t2;
          host_stops++;
        end else if (signal == "adc_clk") begin
          adc_stop_from[adc_stops] = t1;
          adc_stop_to[adc_stops] = t2;
          adc_stops++;
        end else begin
          stop_from[stops] = t1;
          stop_to[stops] = t2;
          stops++;
        end
      end
      if (control_lines >= MAX_CONTROL) begin
        fail("too many control lines");
        break;
      end
      control_kind[control_lines] = kind;
      control_time[control_lines] = t1;
      control_time2[control_lines] = t2;
      control_signal[control_lines] = signal;
      control_lines++;
    end
    $fclose(fd);
  endtask

  task automatic read_paths(input string path);
    int fd;
    string word;
    int count;
    int index;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"can't open ", path});
      return;
    end
    void'($fgets(word, fd));
    void'($fscanf(fd, "%s %d", word, streams));
    if (streams > MAX_STREAMS)
      fail("too many streams");
    for (int s = 0; s < streams && s < MAX_STREAMS; s++) begin
      void'($fscanf(fd, "%s %d %d", word, stream_offset[s], stream_words[s]));
      if (stream_offset[s] + stream_words[s] > MAX_EXPECTED)
        fail("expected streams too long");
    end
    void'($fscanf(fd, "%s %d", word, segments));
    if (segments > MAX_SEGMENTS)
      fail("too many segments");
    for (int s = 0; s < segments && s < MAX_SEGMENTS; s++) begin
      void'($fscanf(fd, "%s %d", word, path_count[s]));
      if (path_count[s] > MAX_PATHS)
        fail("too many paths");
      for (int p = 0; p < path_count[s] && p < MAX_PATHS; p++) begin
        index = s * MAX_PATHS + p;
        void'($fscanf(fd, "%s %d", word, count));
        if (count > MAX_READOUTS) begin
          fail("too many readouts in a path");
          count = MAX_READOUTS;
        end
        path_readouts[index] = count;
        for (int r = 0; r < count; r++)
          void'($fscanf(fd, "%d %d %d", path_stream[index * MAX_READOUTS + r],
                        path_min_bytes[index * MAX_READOUTS + r],
                        path_max_bytes[index * MAX_READOUTS + r]));
        void'($fscanf(fd, "%d", count));
        if (count > MAX_CHECKS) begin
          fail("too many checks in a segment");
          count = MAX_CHECKS;
        end
        path_checks[index] = count;
        for (int c = 0; c < count; c++) begin
          int value;
          void'($fscanf(fd, "%d", value));
          path_value[index * MAX_CHECKS + c] = byte'(value);
        end
      end
    end
    $fclose(fd);
  endtask

  // clocks

  initial begin : core_clock
    real period_ns;
    longint half_ps;
    core_clk = 1'b0;
    period_ns = 9.708;
    void'($value$plusargs("period_ns=%f", period_ns));
    // An even half period keeps every core_clk edge on an odd picosecond,
    // where no other clock has an edge.
    half_ps = 2 * longint'(period_ns * 250.0);
    core_half_ns = real'(half_ps) / 1000.0;
    #(real'(CORE_FIRST) / 1000.0);
    forever begin
      if (!core_held())
        core_clk = 1'b1;
      #(core_half_ns);
      core_clk = 1'b0;
      #(core_half_ns);
    end
  end

  function automatic bit core_held();
    for (int i = 0; i < stops; i++)
      if (now_ps() >= real'(stop_from[i]) && now_ps() < real'(stop_to[i]))
        return 1'b1;
    return 1'b0;
  endfunction

  // test mode runs every domain on core_clk, so the pad clock stays low
  initial begin : host_clock
    host_clk = 1'b0;
    if (!$test$plusargs("test=test_mode")) begin
      #(real'(HOST_FIRST) / 1000.0);
      forever begin
        if (!host_held())
          host_clk = 1'b1;
        #10.0;
        host_clk = 1'b0;
        #10.0;
      end
    end
  end

  function automatic bit host_held();
    for (int i = 0; i < host_stops; i++)
      if (now_ps() >= real'(host_stop_from[i]) && now_ps() < real'(host_stop_to[i]))
        return 1'b1;
    return 1'b0;
  endfunction

  // adc_clk stops are long stretches in adc.txt, and the control file must agree
  always @(posedge adc_clk) begin
    for (int i = 0; i < adc_stops; i++)
      if (now_ps() >= real'(adc_stop_from[i]) && now_ps() < real'(adc_stop_to[i]))
        fail($sformatf("adc_clk rises inside its stop from %0d to %0d ps", adc_stop_from[i],
                       adc_stop_to[i]));
  end

  always @(posedge host_clk)
    host_edges = host_edges + 1;

  // ADC words

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [7:0] lane_code(input logic [31:0] state, input int lane,
                                           input longint base, input longint ring,
                                           input longint index, input longint noise);
    int code;
    int span;
    logic [7:0] raw;
    logic [31:0] entry;
    span = 2 * int'(noise) + 1;
    raw = state[8*lane +: 8];
    code = 128 + int'(base) + (int'(raw) % span) - int'(noise);
    if (ring != 0 && index < 512) begin
      entry = rings[int'(ring - 1) * 512 + int'(index)];
      code = code + int'($signed(entry[8*lane +: 8]));
    end
    if (code < 0)
      code = 0;
    if (code > 255)
      code = 255;
    return 8'(code);
  endfunction

  initial begin : adc_driver
    logic [31:0] state;
    longint stretch_ps;
    bit first;
    logic [2:0] flags;
    logic [7:0] c0, c1, c2, c3;
    adc_clk = 1'b0;
    adc_a = 16'h0;
    adc_b = 16'h0;
    adc_push = 1'b0;
    adc_blank = 1'b0;
    adc_mode = 1'b0;
    state = 32'd1;
    stretch_ps = 0;
    first = 1'b1;
    #0.05;
    wait (loaded == 1'b1);
    for (int line = 0; line <= adc_lines; line++) begin
      longint count;
      if (line == adc_lines) begin
        // idle words after the case, until the bench ends
        count = 64'd1 << 40;
      end else if (adc_kind[line] == "stretch") begin
        stretch_ps += adc_field[line][0];
        continue;
      end else begin
        count = adc_field[line][0];
        if (adc_field[line][8] != 0)
          state = 32'(adc_field[line][8]);
      end
      for (longint i = 0; i < count; i++) begin
        if (line == adc_lines) begin
          flags = 3'b000;
          c0 = 8'h80; c1 = 8'h80; c2 = 8'h80; c3 = 8'h80;
        end else begin
          state = xorshift(state);
          flags = 3'(i == 0 ? adc_field[line][1] : adc_field[line][2]);
          c0 = lane_code(state, 0, adc_field[line][3], adc_field[line][5],
                         adc_field[line][6] + i, adc_field[line][7]);
          c1 = lane_code(state, 1, adc_field[line][3], adc_field[line][5],
                         adc_field[line][6] + i, adc_field[line][7]);
          c2 = lane_code(state, 2, adc_field[line][4], adc_field[line][5],
                         adc_field[line][6] + i, adc_field[line][7]);
          c3 = lane_code(state, 3, adc_field[line][4], adc_field[line][5],
                         adc_field[line][6] + i, adc_field[line][7]);
        end
        adc_a = {c1, c0};
        adc_b = {c3, c2};
        adc_push = flags[0];
        adc_blank = flags[1];
        adc_mode = flags[2];
        if (first)
          #(real'(ADC_FIRST - 50) / 1000.0);
        else
          #(real'(ADC_HIGH + stretch_ps) / 1000.0);
        first = 1'b0;
        stretch_ps = 0;
        adc_clk = 1'b1;
        if (figure_armed && adc_push && !figure_ready_seen && figure_push_ns == 0.0 &&
            now_ps() >= figure_start_ps)
          figure_push_ns = $realtime;
        #(real'(ADC_HIGH) / 1000.0);
        adc_clk = 1'b0;
      end
    end
  end

  // command packets

  initial begin : host_driver
    cmd_frame = 1'b0;
    cmd_data = 4'h0;
    #0.05;
    wait (loaded == 1'b1);
    for (int p = 0; p < packets; p++) begin
      bit readout_request;
      bit ready_then;
      longint last_edge;
      wait_until_ps(packet_trigger[p]);
      @(negedge host_clk);
      if (host_edges - host_edges_at_rise + 1 != packet_edge[p])
        fail($sformatf("packet %0d opcode on host_clk edge %0d after reset, case says %0d",
                       p, host_edges - host_edges_at_rise + 1, packet_edge[p]));
      readout_request = packet_length[p] == 2 && packet_nibble[p][0] == 4'h5 &&
                        packet_nibble[p][1] == 4'h5;
      cmd_frame = 1'b1;
      cmd_data = packet_nibble[p][0];
      for (int i = 1; i < packet_length[p]; i++) begin
        @(negedge host_clk);
        cmd_data = packet_nibble[p][i];
      end
      last_edge = host_edges - host_edges_at_rise + 1;
      if (last_edge != packet_edge[p] + packet_length[p] - 1)
        fail($sformatf("packet %0d last nibble on host_clk edge %0d after reset, case says %0d",
                       p, last_edge, packet_edge[p] + packet_length[p] - 1));
      if (packet_edge[p] == 3)
        $display("packet %0d: opcode on host_clk edge 3 after reset, last nibble on edge %0d",
                 p, last_edge);
      ready_then = host_ready === 1'b1;
      @(posedge host_clk);
      if (readout_request && ready_then && !request_seen && figure_armed) begin
        request_seen = 1'b1;
        request_ns = $realtime;
      end
      @(negedge host_clk);
      cmd_frame = 1'b0;
      cmd_data = 4'h0;
    end
  end

  // readout capture and comparison

  function automatic string byte_place(input int index);
    if (index < 16)
      return $sformatf("header word %0d byte %0d", index / 4, index % 4);
    return $sformatf("channel %s bin %0d byte %0d", ((index - 16) / 16384) == 0 ? "A" : "B",
                     ((index - 16) % 16384) / 4, index % 4);
  endfunction

  // 1: the model gives this byte, 0: any value, -1: the model allows no byte here
  function automatic int expected_byte(input int path, input int index, output logic [7:0] value);
    int base;
    int stream;
    logic [35:0] entry;
    base = (segment * MAX_PATHS + path) * MAX_READOUTS + readout_index;
    stream = path_stream[base];
    value = 8'h00;
    if (index / 4 >= stream_words[stream] || index >= path_max_bytes[base])
      return -1;
    entry = expected[stream_offset[stream] + index / 4];
    value = entry[8*(index % 4) +: 8];
    return entry[32] ? 1 : 0;
  endfunction

  task automatic compare_byte(input logic [7:0] data);
    logic [MAX_PATHS-1:0] previous;
    logic [7:0] value;
    int defined;
    previous = live;
    for (int p = 0; p < path_count[segment]; p++) begin
      if (!live[p])
        continue;
      if (readout_index >= path_readouts[segment * MAX_PATHS + p]) begin
        live[p] = 1'b0;
        continue;
      end
      defined = expected_byte(p, byte_index, value);
      if (defined < 0 || (defined > 0 && value !== data))
        live[p] = 1'b0;
    end
    if (previous != 0 && live == 0) begin
      reference_path = 0;
      for (int p = path_count[segment] - 1; p >= 0; p--)
        if (previous[p] && readout_index < path_readouts[segment * MAX_PATHS + p])
          reference_path = p;
      if (readout_index >= path_readouts[segment * MAX_PATHS + reference_path])
        fail($sformatf("segment %0d: readout %0d was not expected", segment, readout_index));
    end
    if (live == 0 && readout_index < path_readouts[segment * MAX_PATHS + reference_path]) begin
      defined = expected_byte(reference_path, byte_index, value);
      if (defined < 0) begin
        readout_mismatches++;
        if (readout_mismatches <= 8)
          fail($sformatf("segment %0d readout %0d byte %0d (%s): got %02h, model expects no byte",
                         segment, readout_index, byte_index, byte_place(byte_index), data));
      end else if (defined > 0 && value !== data) begin
        readout_mismatches++;
        if (readout_mismatches <= 8)
          fail($sformatf("segment %0d readout %0d byte %0d (%s): got %02h, model expects %02h",
                         segment, readout_index, byte_index, byte_place(byte_index), data,
                         value));
      end
    end
  endtask

  task automatic finish_readout(input bit cut);
    if (cut)
      $display("segment %0d readout %0d: %0d bytes before reset, header %0d %0d %0d %0d",
               segment, readout_index, byte_index, header[0], header[1], header[2], header[3]);
    else
      $display("segment %0d readout %0d: %0d bytes, header %0d %0d %0d %0d", segment,
               readout_index, byte_index, header[0], header[1], header[2], header[3]);
    bytes_compared += byte_index;
    if (!cut) begin
      if (readout_mismatches > 8)
        fail($sformatf("segment %0d readout %0d: %0d bytes differ in all", segment,
                       readout_index, readout_mismatches));
      readout_index++;
      readouts_done++;
    end
    in_readout = 1'b0;
  endtask

  task automatic sample_readout();
    logic valid;
    logic [7:0] data;
    valid = rd_valid;
    data = rd_data;
    if (valid === 1'b1) begin
      if (!in_readout) begin
        in_readout = 1'b1;
        byte_index = 0;
        readout_mismatches = 0;
        for (int i = 0; i < 4; i++)
          header[i] = 0;
      end
      compare_byte(data);
      if (byte_index < 16)
        header[byte_index / 4][8*(byte_index % 4) +: 8] = data;
      if (figure_armed && readouts_done == 0 && byte_index < 4)
        header_word0[8*byte_index +: 8] = data;
      if (figure_armed && readouts_done == 0 && byte_index == 3 && figure_ready_seen &&
          !figure_msps_done) begin
        figure_msps_done = 1'b1;
        $display("FIGURE msps %0.2f", 8192.0 * real'(header_word0) /
                 ((figure_ready_ns - figure_push_ns) / 1000.0));
        $display("FIGURE first_push_ns %0.1f", figure_push_ns);
      end
      byte_index++;
      if (byte_index == STREAM_BYTES) begin
        if (figure_armed && request_seen && !readout_figure_done) begin
          readout_figure_done = 1'b1;
          // the byte is sampled 5 ns after the rd_clk edge that launched it
          $display("FIGURE readout_us %0.3f", ($realtime - 5.0 - request_ns) / 1000.0);
          $display("FIGURE last_byte_ns %0.1f", $realtime - 5.0);
        end
        finish_readout(1'b0);
      end
    end else begin
      if (valid !== 1'b0)
        fail("rd_valid is unknown");
      if (data !== 8'h00)
        fail($sformatf("rd_data is %02h while rd_valid is low", data));
      // With core_clk stopped the stream pauses once the readout FIFO is
      // empty, and the reset inside the stop ends it.
      if (in_readout && core_held())
        return;
      if (in_readout)
        fail($sformatf("segment %0d readout %0d stopped after %0d bytes", segment,
                       readout_index, byte_index));
      in_readout = 1'b0;
    end
  endtask

  always begin
    @(rd_clk);
    #5.0;
    if (rst_n === 1'b1 && !case_done)
      sample_readout();
  end

  // The constraints time each readout pin against the rd_clk edge that the same
  // host_clk edge makes (a multicycle of 0 for setup and -1 for hold). That holds
  // only if the pins never change between rd_clk edges, so we check it here.
  realtime rd_clk_edge_ns = -1.0;

  always @(posedge rd_clk or negedge rd_clk)
    rd_clk_edge_ns = $realtime;

  always @(rd_data or rd_valid) begin : readout_edge_check
    realtime change_ns;
    change_ns = $realtime;
    #0.001;
    if (rst_n === 1'b1 && last_rise < longint'(change_ns * 1000.0) && !case_done &&
        rd_clk_edge_ns != change_ns)
      fail($sformatf("readout pins changed at %0.3f ns, not on an rd_clk edge (last at %0.3f ns)",
                   change_ns, rd_clk_edge_ns));
  end

  // rd_clk follows host_clk
  always @(posedge host_clk) begin
    #5.0;
    if (in_readout && rd_clk !== 1'b1)
      fail("rd_clk is not high in the first half of a host_clk cycle");
    #10.0;
    if (in_readout && rd_clk !== 1'b0)
      fail("rd_clk is not low in the second half of a host_clk cycle");
  end

  // outputs are low during reset
  always @(negedge host_clk) begin
    if (rst_n === 1'b0 && now_ps() > real'(last_fall) + 2000.0) begin
      if (rd_valid !== 1'b0 || rd_data !== 8'h00 || host_ready !== 1'b0 ||
          host_error !== 1'b0)
        fail($sformatf("outputs not low in reset: rd_valid %b rd_data %02h ready %b error %b",
                       rd_valid, rd_data, host_ready, host_error));
    end
  end

  always @(posedge host_ready) begin
    if (figure_armed && figure_push_ns != 0.0 && !figure_ready_seen) begin
      figure_ready_seen = 1'b1;
      figure_ready_ns = $realtime;
    end
  end

  // segments end at each reset and at the end of the case

  task automatic close_segment(input bit at_reset);
    logic [MAX_PATHS-1:0] kept;
    int base;
    int count;
    int min_bytes;
    int max_bytes;
    kept = 0;
    for (int p = 0; p < path_count[segment]; p++) begin
      if (!live[p])
        continue;
      base = segment * MAX_PATHS + p;
      count = path_readouts[base];
      if (in_readout) begin
        min_bytes = path_min_bytes[base * MAX_READOUTS + readout_index];
        max_bytes = path_max_bytes[base * MAX_READOUTS + readout_index];
        if (at_reset && count == readout_index + 1 && min_bytes < STREAM_BYTES &&
            byte_index >= min_bytes && byte_index <= max_bytes)
          kept[p] = 1'b1;
      end else if (count == readout_index) begin
        kept[p] = 1'b1;
      end else if (at_reset && count == readout_index + 1 &&
                   path_min_bytes[base * MAX_READOUTS + readout_index] == 0) begin
        kept[p] = 1'b1;
      end
    end
    if (live == 0 && path_readouts[segment * MAX_PATHS + reference_path] != readout_index)
      fail($sformatf("segment %0d: %0d readouts seen, model expects %0d", segment,
                     readout_index, path_readouts[segment * MAX_PATHS + reference_path]));
    if (live != 0 && kept == 0)
      fail($sformatf("segment %0d: %0d readouts%s seen, which no outcome of the model gives",
                     segment, readout_index,
                     in_readout ? $sformatf(" and %0d bytes of one more", byte_index) : ""));
    if (in_readout)
      finish_readout(1'b1);
    live = kept;
    if (path_count[segment] > 1)
      for (int p = 0; p < path_count[segment]; p++)
        if (kept[p])
          $display("segment %0d: outcome %0d of the %0d that the model allows", segment, p + 1,
                   path_count[segment]);
  endtask

  task automatic open_segment();
    segment++;
    live = 0;
    for (int p = 0; p < path_count[segment]; p++)
      live[p] = 1'b1;
    readout_index = 0;
    check_index = 0;
  endtask

  task automatic run_check(input string signal, input longint at);
    logic level;
    logic [MAX_PATHS-1:0] previous;
    int base;
    level = signal == "ready" ? host_ready : host_error;
    previous = live;
    for (int p = 0; p < path_count[segment]; p++) begin
      base = segment * MAX_PATHS + p;
      if (!live[p])
        continue;
      if (check_index >= path_checks[base] ||
          level !== path_value[base * MAX_CHECKS + check_index][0])
        live[p] = 1'b0;
    end
    if (previous != 0 && live == 0) begin
      for (int p = 0; p < path_count[segment]; p++)
        if (previous[p]) begin
          reference_path = p;
          base = segment * MAX_PATHS + p;
          fail($sformatf("segment %0d check %0d: host_%s is %b, model expects %0d", segment,
                         check_index, signal, level, path_value[base * MAX_CHECKS + check_index]));
          break;
        end
    end
    check_index++;
    checks_done++;
  endtask

  // test mode: scan_en low is the capture cycle, run here for records,
  // readouts and resets with both pad clocks stopped

  int          test_stream_bytes;
  bit          test_stream_ended;
  bit          test_sampling;
  logic [3:0]  test_nibbles [0:15];

  task automatic send_core_packet(input logic [63:0] nibbles, input int length);
    for (int i = length - 1; i >= 0; i--) begin
      @(negedge core_clk);
      cmd_frame = 1'b1;
      cmd_data = nibbles[4*i +: 4];
    end
    @(negedge core_clk);
    cmd_frame = 1'b0;
    cmd_data = 4'h0;
    @(negedge core_clk);
  endtask

  // count words, the first with a push, then pushes on words 1 to pushes
  task automatic drive_core_words(input int count, input bit push, input int pushes);
    for (int i = 0; i < count; i++) begin
      @(negedge core_clk);
      adc_a = {8'(128 + i % 5), 8'(126 + i % 7)};
      adc_b = {8'(130 - i % 3), 8'(129 - i % 4)};
      adc_push = i == 0 ? push : i <= pushes;
      adc_blank = 1'b0;
      adc_mode = 1'b0;
    end
    @(negedge core_clk);
    adc_a = 16'h8080;
    adc_b = 16'h8080;
    adc_push = 1'b0;
  endtask

  task automatic expect_level(input string name, input logic level, input logic value);
    if (level !== value)
      fail($sformatf("test mode: %s is %b, expected %b", name, level, value));
  endtask

  initial begin : test_mode_sampler
    test_stream_bytes = 0;
    test_stream_ended = 1'b0;
    test_sampling = 1'b0;
    forever begin
      @(rd_clk);
      #(core_half_ns / 2.0);
      if (test_sampling) begin
        if (rd_valid === 1'b1) begin
          if (test_stream_ended)
            fail("test mode: rd_valid rose again after the stream");
          if (test_stream_bytes < 16)
            test_nibbles[test_stream_bytes] = rd_data[7:4];
          test_stream_bytes++;
        end else if (rd_valid === 1'b0) begin
          if (test_stream_bytes > 0)
            test_stream_ended = 1'b1;
        end else begin
          fail("test mode: rd_valid is unknown");
        end
      end
    end
  end

  task automatic start_test_sampling();
    test_stream_bytes = 0;
    test_stream_ended = 1'b0;
    test_sampling = 1'b1;
  endtask

  // rd_data[3:0] carry the scan outputs, so only the high nibbles are compared
  task automatic test_readout(input logic [31:0] counts [0:3]);
    logic [7:0] value;
    start_test_sampling();
    send_core_packet(64'h55, 2);
    repeat (40) @(negedge core_clk);
    expect_level("host_ready in the readout", host_ready, 1'b0);
    expect_level("host_error in the readout", host_error, 1'b0);
    repeat (17000) @(negedge core_clk);
    test_sampling = 1'b0;
    if (test_stream_bytes != STREAM_BYTES || !test_stream_ended)
      fail($sformatf("test mode: readout gave %0d bytes, expected %0d", test_stream_bytes,
                     STREAM_BYTES));
    for (int i = 0; i < 16; i++) begin
      value = counts[i / 4][8*(i % 4) +: 8];
      if (test_nibbles[i] !== value[7:4])
        fail($sformatf("test mode: header byte %0d has high nibble %h, expected %h", i,
                       test_nibbles[i], value[7:4]));
    end
    $display("test mode: %0d bytes, header counts %0d %0d %0d %0d", test_stream_bytes,
             counts[0], counts[1], counts[2], counts[3]);
  endtask

  // The domain resets follow rst_n in test mode, so a reset with core_clk
  // stopped gives no clock edge inside it. Every flip-flop must still clear.
  task automatic reset_core_clock_stopped();
    longint from_ps;
    @(negedge core_clk);
    from_ps = longint'(now_ps());
    stop_from[stops] = from_ps;
    stop_to[stops] = from_ps + 100000;
    stops++;
    #10.0;
    rst_n = 1'b0;
    #50.0;
    rst_n = 1'b1;
    wait_until_ps(from_ps + 100000);
  endtask

  task automatic test_mode_resets();
    logic [31:0] counts [0:3];
    bit          streaming;

    // complete run, N = 1 still
    drive_core_words(2048, 1'b1, 0);
    repeat (60) @(negedge core_clk);
    expect_level("host_ready after a record at N = 1", host_ready, 1'b1);
    reset_core_clock_stopped();
    for (int i = 0; i < 20; i++) begin
      @(negedge core_clk);
      if (host_ready !== 1'b0) begin
        fail($sformatf("test mode: host_ready is %b in cycle %0d after a reset with core_clk stopped",
                       host_ready, i));
        break;
      end
    end

    // Readouts cut by such a reset early in the stream, each followed by a
    // run at the reset value N = 16 and a whole readout.
    counts[0] = 16;
    counts[1] = 0;
    counts[2] = 0;
    counts[3] = 0;
    for (int offset = 2; offset < 10; offset += 6) begin
      start_test_sampling();
      send_core_packet(64'h55, 2);
      streaming = 1'b0;
      for (int i = 0; i < 2000 && !streaming; i++) begin
        @(negedge core_clk);
        streaming = test_stream_bytes > 0;
      end
      if (!streaming)
        fail("test mode: no readout stream after a readout request");
      repeat (offset) @(negedge core_clk);
      test_sampling = 1'b0;
      reset_core_clock_stopped();
      repeat (4) @(negedge core_clk);
      expect_level("rd_valid after a reset in a readout", rd_valid, 1'b0);
      expect_level("host_ready after a reset in a readout", host_ready, 1'b0);
      for (int record = 0; record < 16; record++)
        drive_core_words(2048, 1'b1, 0);
      repeat (60) @(negedge core_clk);
      expect_level("host_ready after 16 records", host_ready, 1'b1);
      test_readout(counts);
    end
  endtask

  // HOLD packets on core_clk. Memories are off in test mode, so only whether
  // each packet is taken or dropped shows, in host_error and header word 3.
  task automatic test_mode_hold();
    logic [31:0] counts [0:3];
    send_core_packet(64'h300003, 6);
    send_core_packet(64'h617, 3);
    repeat (10) @(negedge core_clk);
    fork
      drive_core_words(2048, 1'b1, 0);
      begin
        repeat (200) @(negedge core_clk);
        send_core_packet(64'h6F9, 3);
        send_core_packet(64'h606, 3);
        send_core_packet(64'h6E8, 3);
        send_core_packet(64'h617, 3);
      end
    join
    repeat (60) @(negedge core_clk);
    expect_level("host_ready after a record with HOLD packets", host_ready, 1'b1);
    expect_level("host_error after good HOLD packets", host_error, 1'b0);
    send_core_packet(64'h616, 3);
    repeat (30) @(negedge core_clk);
    expect_level("host_error after a HOLD with a bad check", host_error, 1'b1);

    // Sixteen bad packets in all put header word 3 at 0x10, so one that is
    // taken by mistake clears the high nibble, the only one test mode shows.
    for (int i = 0; i < 5; i++) begin
      if (i > 0)
        send_core_packet(64'h616, 3);
      send_core_packet(64'h66, 2);
      send_core_packet(64'h6060, 4);
    end
    send_core_packet(64'h6060, 4);
    counts[0] = 1;
    counts[1] = 0;
    counts[2] = 0;
    counts[3] = 16;
    test_readout(counts);
  endtask

  task automatic run_test_mode();
    logic [31:0] counts [0:3];
    int          ignored;
    int          dropped;
    ignored = 0;
    dropped = 0;
    adc_a = 16'h8080;
    adc_b = 16'h8080;
    cmd_frame = 1'b0;
    cmd_data = 4'h0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    #0.6;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    repeat (10) @(negedge core_clk);
    expect_level("host_ready after reset", host_ready, 1'b0);
    expect_level("host_error after reset", host_error, 1'b0);
    expect_level("rd_valid after reset", rd_valid, 1'b0);

    // N = 1, then a record with a push on every word
    send_core_packet(64'h300003, 6);
    repeat (10) @(negedge core_clk);
    fork
      drive_core_words(2048, 1'b1, 2047);
      begin
        repeat (1000) @(negedge core_clk);
        expect_level("host_ready inside the record", host_ready, 1'b0);
      end
    join
    ignored += 2047;
    repeat (60) @(negedge core_clk);
    expect_level("host_ready after the record", host_ready, 1'b1);

    // a record held off in the complete state, and dropped packets
    drive_core_words(400, 1'b1, 300);
    ignored += 300;
    expect_level("host_ready after a held-off push", host_ready, 1'b1);
    for (int i = 0; i < 81; i++)
      send_core_packet(64'h716, 3);
    dropped += 81;
    repeat (20) @(negedge core_clk);
    expect_level("host_error after dropped packets", host_error, 1'b1);

    // readout
    counts[0] = 1;
    counts[1] = 1;
    counts[2] = ignored;
    counts[3] = dropped;
    test_readout(counts);

    test_mode_resets();
    test_mode_hold();
  endtask

  task automatic run_case();
    longint limit;
    cases_root = "tests/cases";
    void'($value$plusargs("cases=%s", cases_root));
    if ($value$plusargs("seed=%d", seed))
      folder = $sformatf("%s/%s-%0d", cases_root, test_name, seed);
    else
      folder = $sformatf("%s/%s", cases_root, test_name);
    $display("case %s", folder);
    read_adc({folder, "/adc.txt"});
    read_host({folder, "/host.txt"});
    read_control({folder, "/control.txt"});
    read_paths({folder, "/paths.txt"});
    $readmemh({folder, "/rings.hex"}, rings);
    $readmemh({folder, "/expect.hex"}, expected);
    for (int p = 0; p < path_count[0]; p++)
      live[p] = 1'b1;
    limit = control_time[control_lines - 1] + 64'd1000000000;
    if (failures == 0) begin
      case_done = 1'b0;
      loaded = 1'b1;
    end

    fork
      begin
        wait_until_ps(limit);
        fail("watchdog: the case did not end");
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
    join_none

    for (int line = 0; line < control_lines && !case_done; line++) begin
      wait_until_ps(control_time[line]);
      case (control_kind[line])
        "reset": begin
          if (line > 0) begin
            close_segment(1'b1);
            open_segment();
          end
          rst_n = 1'b0;
          last_fall = control_time[line];
          wait_until_ps(control_time2[line]);
          rst_n = 1'b1;
          last_rise = control_time2[line];
          host_edges_at_rise = host_edges;
        end
        "check": run_check(control_signal[line], control_time[line]);
        "stop": begin
        end
        "figure": begin
          figure_armed = 1'b1;
          figure_start_ps = control_time[line];
        end
        "end": begin
          close_segment(1'b0);
          if (segment != segments - 1)
            fail($sformatf("case ended in segment %0d of %0d", segment, segments));
          case_done = 1'b1;
        end
        default: fail({"unknown control line ", control_kind[line]});
      endcase
    end
    if (!case_done)
      fail("case files are incomplete");
    case_done = 1'b1;
    $display("%0d segments, %0d readouts, %0d bytes compared, %0d level checks", segments,
             readouts_done, bytes_compared, checks_done);
  endtask

  initial begin : control
    failures = 0;
    reports = 0;
    segment = 0;
    live = 0;
    readout_index = 0;
    check_index = 0;
    in_readout = 1'b0;
    byte_index = 0;
    reference_path = 0;
    readout_mismatches = 0;
    last_fall = 0;
    last_rise = 0;
    host_edges_at_rise = 0;
    figure_armed = 1'b0;
    figure_push_ns = 0.0;
    figure_ready_ns = 0.0;
    figure_ready_seen = 1'b0;
    figure_msps_done = 1'b0;
    figure_start_ps = 0;
    request_ns = 0.0;
    request_seen = 1'b0;
    readout_figure_done = 1'b0;
    readouts_done = 0;
    header_word0 = 0;
    for (int i = 0; i < 4; i++)
      header[i] = 0;
    bytes_compared = 0;
    checks_done = 0;
    adc_lines = -1;
    packets = 0;
    segments = 0;
    case_done = 1'b1;
    loaded = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;

    stops = 0;
    host_stops = 0;
    adc_stops = 0;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "test_mode")
      run_test_mode();
    else
      run_case();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
      $error("bench failed");
    end
    $finish;
  end

endmodule
