// Top-level testbench of the angle-of-arrival estimator
`timescale 1ns/1ps

module aoa_estimator_tb;

  localparam int MAX_IN_BEATS = 40000;
  localparam int MAX_OUT_BEATS = 10000;
  localparam int MAX_DETECTIONS = MAX_OUT_BEATS / 5;
  localparam int RESULT_BEATS = 5;

  // The workload uses its first twelve detections: ten intervals after the first pair are enough for
  // the mean, and the run stays short enough for netlist simulation.
  localparam int WORKLOAD_DETECTIONS = 12;

  // Reset lengths and the latency of each internal reset synchronizer. The core reset reaches
  // s_axis_tready only after it has crossed into the ingress domain.
  localparam int RESET_CYCLES = 24;
  localparam int IN_RESET_LATENCY = 4;
  localparam int CORE_RESET_LATENCY = 6;
  localparam int CORE_TO_IN_LATENCY = 10;

  // Inputs change this long after the clock edge. A flop on a gated clock inside the design would
  // otherwise see an input that the bench changed on the same edge.
  localparam real INPUT_SKEW = 0.2;

  // Longest time without a transfer on either stream while the bench waits
  localparam int PROGRESS_LIMIT = 40000;

  localparam byte REQUIRED = 0;
  localparam byte FORBIDDEN = 1;

  localparam int READY_RANDOM = 0;
  localparam int READY_LOW = 1;
  localparam int READY_CUT = 2;

  // clocks
  logic core_clk = 1'b0;
  logic in_clk = 1'b0;
  real core_period_ns = 0.833;
  real in_period_ns = 1.0;

  initial begin
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    low = core_period_ns - high;
    forever begin
      #(low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  // The ingress clock starts with an offset, so the two edges never line up in a fixed pattern.
  initial begin
    #(0.371);
    forever begin
      #(in_period_ns / 2.0) in_clk = ~in_clk;
    end
  end

  // design under test
  logic core_rst_n = 1'b0;
  logic in_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  aoa_estimator dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_clk(in_clk),
    .in_rst_n(in_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // error reporting
  int errors = 0;
  int max_errors = 5;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= max_errors) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void abort(string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // random numbers, one generator per clock domain
  int unsigned in_random = 32'h2545_f491;
  int unsigned core_random = 32'h9e37_79b9;

  function automatic int unsigned xorshift(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit in_chance(int percent);
    in_random = xorshift(in_random);
    return (in_random % 100) < percent;
  endfunction

  function automatic bit core_chance(int percent);
    core_random = xorshift(core_random);
    return (core_random % 100) < percent;
  endfunction

  // vectors
  logic [128:0] in_beat [MAX_IN_BEATS];
  logic [64:0] out_beat [MAX_OUT_BEATS];
  int in_count = 0;
  int out_count = 0;

  int detections = 0;
  int det_first [MAX_DETECTIONS];
  int det_last [MAX_DETECTIONS];
  logic [23:0] det_key [MAX_DETECTIONS];
  byte det_status [MAX_DETECTIONS];
  bit det_seen [MAX_DETECTIONS];

  function automatic bit is_hex_digit(byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
  endfunction

  // One file: a count line, then one hex word of the given width per line.
  task automatic read_hex(string path, int digits, int limit, output logic [131:0] words [], output int count);
    int fd;
    string line;
    string token;
    int stated_decimal;
    logic [131:0] stated_hex;
    logic [131:0] value;
    bit have_count;
    logic [131:0] buffer [$];

    fd = $fopen(path, "r");
    if (fd == 0) abort($sformatf("cannot open %s", path));
    have_count = 0;
    stated_decimal = -1;
    stated_hex = '0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      token = "";
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "/" || line[i] == "#") break;
        if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") token = {token, line.substr(i, i)};
      end
      if (token.len() == 0) continue;
      for (int i = 0; i < token.len(); i++) begin
        if (!is_hex_digit(token[i])) abort($sformatf("%s: bad line '%s'", path, token));
      end
      if (!have_count) begin
        void'($sscanf(token, "%h", stated_hex));
        if ($sscanf(token, "%d", stated_decimal) != 1) stated_decimal = -1;
        have_count = 1;
        continue;
      end
      if (token.len() != digits) abort($sformatf("%s: line '%s' is not %0d hex digits", path, token, digits));
      void'($sscanf(token, "%h", value));
      if (buffer.size() >= limit) abort($sformatf("%s: more than %0d lines", path, limit));
      buffer.push_back(value);
    end
    $fclose(fd);
    if (!have_count) abort($sformatf("%s: empty", path));
    count = buffer.size();
    if (count != stated_decimal && 132'(count) != stated_hex)
      abort($sformatf("%s: count line says %0d (hex %0h), file holds %0d", path, stated_decimal, stated_hex, count));
    words = new[count];
    foreach (buffer[i]) words[i] = buffer[i];
  endtask

  task automatic load_case(string directory, string name, bit keyed);
    logic [131:0] words [];
    int count;
    int results;

    read_hex({directory, "/", name, ".in.hex"}, 33, MAX_IN_BEATS, words, count);
    in_count = count;
    for (int i = 0; i < count; i++) begin
      if (words[i][131:129] != 3'b000) abort($sformatf("%s.in.hex: beat %0d has nonzero pad bits", name, i));
      in_beat[i] = words[i][128:0];
    end

    read_hex({directory, "/", name, ".out.hex"}, 17, MAX_OUT_BEATS, words, count);
    out_count = count;
    for (int i = 0; i < count; i++) begin
      if (words[i][131:65] != '0) abort($sformatf("%s.out.hex: beat %0d has nonzero pad bits", name, i));
      out_beat[i] = words[i][64:0];
    end

    split_packets();

    if (out_count % RESULT_BEATS != 0) abort($sformatf("%s.out.hex: %0d beats is not whole results", name, out_count));
    results = out_count / RESULT_BEATS;
    if (results != detections)
      abort($sformatf("%s: %0d detection packets but %0d expected results", name, detections, results));
    for (int d = 0; d < detections; d++) begin
      if (out_beat[RESULT_BEATS * d][55:32] != det_key[d])
        abort($sformatf("%s: expected result %0d does not carry the range and Doppler of detection %0d", name, d, d));
      if (keyed) begin
        for (int e = 0; e < d; e++) begin
          if (det_key[e] == det_key[d]) abort($sformatf("%s: detections %0d and %0d share range and Doppler", name, e, d));
        end
      end
    end
    $display("case %s: %0d ingress beats, %0d detections", name, in_count, detections);
  endtask

  // packets split at tlast, detections by their type byte
  function automatic void split_packets();
    int first;
    detections = 0;
    first = 0;
    for (int i = 0; i < in_count; i++) begin
      if (in_beat[i][128] || i == in_count - 1) begin
        if (in_beat[first][127:120] == 8'hD1) begin
          if (detections >= MAX_DETECTIONS) abort("too many detections");
          det_first[detections] = first;
          det_last[detections] = i;
          det_key[detections] = in_beat[first][119:96];
          det_status[detections] = REQUIRED;
          det_seen[detections] = 1'b0;
          detections++;
        end
        first = i + 1;
      end
    end
  endfunction

  // Put a configuration packet of the bench's own before the given beat.
  function automatic void insert_writes(int at, logic [15:0] address [], logic [63:0] data []);
    int length;
    length = address.size() + 1;
    if (in_count + length > MAX_IN_BEATS) abort("no room for the inserted configuration");
    for (int i = in_count - 1; i >= at; i--) in_beat[i + length] = in_beat[i];
    in_beat[at] = {1'b0, 8'hC5, 120'b0};
    foreach (address[i]) in_beat[at + 1 + i] = {i == address.size() - 1, address[i], 48'b0, data[i]};
    in_count += length;
    split_packets();
  endfunction

  // Ingress driver. The detector is reset with in_rst_n, so the driver releases in_rst_n and
  // offers its next beat on the same edge: the beat is there in the first cycle after reset.
  int send_next = 0;
  int send_limit = 0;
  int restart_at = 0;
  bit in_reset_request = 1'b1;
  int gap_percent = 0;
  bit driver_fresh = 1'b1;
  int in_transfers = 0;

  always @(posedge in_clk) begin
    int next;
    in_rst_n <= #(INPUT_SKEW) !in_reset_request;
    if (in_reset_request) begin
      s_axis_tvalid <= #(INPUT_SKEW) 1'b0;
      send_next <= restart_at;
      driver_fresh <= 1'b1;
    end else begin
      next = send_next;
      if (s_axis_tvalid && s_axis_tready) begin
        next = send_next + 1;
        in_transfers <= in_transfers + 1;
      end
      if (s_axis_tvalid && !s_axis_tready) begin
        s_axis_tvalid <= #(INPUT_SKEW) 1'b1;
      end else if (next < send_limit && (driver_fresh || !in_chance(gap_percent))) begin
        s_axis_tvalid <= #(INPUT_SKEW) 1'b1;
        s_axis_tdata <= #(INPUT_SKEW) in_beat[next][127:0];
        s_axis_tlast <= #(INPUT_SKEW) in_beat[next][128];
      end else begin
        s_axis_tvalid <= #(INPUT_SKEW) 1'b0;
      end
      send_next <= next;
      driver_fresh <= 1'b0;
    end
  end

  // ingress checks
  int in_reset_age = 0;
  int core_reset_age_in = 0;
  logic previous_s_valid = 1'b0;
  logic previous_s_ready = 1'b0;
  logic [128:0] previous_s_beat = '0;

  always @(posedge in_clk) begin
    in_reset_age = in_rst_n ? 0 : in_reset_age + 1;
    core_reset_age_in = core_rst_n ? 0 : core_reset_age_in + 1;

    if (in_reset_age > IN_RESET_LATENCY && s_axis_tready)
      fail("s_axis_tready is high while in_rst_n is asserted");
    if (core_reset_age_in > CORE_TO_IN_LATENCY && s_axis_tready)
      fail("s_axis_tready is high while core_rst_n is asserted");

    // the driver's own stream rules
    if (in_rst_n && previous_s_valid && !previous_s_ready) begin
      if (!s_axis_tvalid || {s_axis_tlast, s_axis_tdata} != previous_s_beat)
        fail("ingress driver changed a stalled beat");
    end
    previous_s_valid = s_axis_tvalid;
    previous_s_ready = s_axis_tready;
    previous_s_beat = {s_axis_tlast, s_axis_tdata};
  end

  // Core reset and tracker back-pressure. The tracker is reset with core_rst_n. With stall_max set,
  // the tracker also stops for long random spells, so finished results back up into the block.
  // A hold stall starts once hold_after results have arrived and lasts longer than a worst-case
  // detection, so a context whose result waits can't be reused before the result has left.
  bit core_reset_request = 1'b1;
  int ready_mode = READY_RANDOM;
  int ready_percent = 100;
  bit cut_taken = 1'b0;
  int stall_max = 0;
  int stall_left = 0;
  int hold_after = 0;
  int hold_cycles = 0;
  int results_seen = 0;

  always @(posedge core_clk) begin
    core_rst_n <= #(INPUT_SKEW) !core_reset_request;
    if (core_reset_request) begin
      m_axis_tready <= #(INPUT_SKEW) 1'b0;
      cut_taken <= 1'b0;
    end else if (ready_mode == READY_LOW) begin
      m_axis_tready <= #(INPUT_SKEW) 1'b0;
      cut_taken <= 1'b0;
    end else if (ready_mode == READY_CUT) begin
      if (cut_taken || (m_axis_tvalid && m_axis_tready)) begin
        m_axis_tready <= #(INPUT_SKEW) 1'b0;
        cut_taken <= 1'b1;
      end else begin
        m_axis_tready <= #(INPUT_SKEW) 1'b1;
      end
    end else if (stall_left > 0) begin
      m_axis_tready <= #(INPUT_SKEW) 1'b0;
      stall_left <= stall_left - 1;
    end else if (hold_cycles > 0 && results_seen >= hold_after) begin
      m_axis_tready <= #(INPUT_SKEW) 1'b0;
      stall_left <= hold_cycles;
      hold_cycles <= 0;
      $display("%0.3f ns: tracker holds m_axis_tready low for %0d cycles", $realtime, hold_cycles);
    end else if (stall_max > 0 && core_chance(1) && core_chance(10)) begin
      m_axis_tready <= #(INPUT_SKEW) 1'b0;
      stall_left <= int'(core_random % stall_max);
    end else begin
      m_axis_tready <= #(INPUT_SKEW) core_chance(ready_percent);
      cut_taken <= 1'b0;
    end
  end

  // result stream checks and monitor
  longint core_cycle = 0;
  longint max_core_cycles = 100000;
  longint last_progress = 0;
  int core_reset_age = 0;
  int core_reset_since = 1000;
  bit monitor_on = 1'b0;
  logic previous_m_valid = 1'b0;
  logic previous_m_ready = 1'b0;
  logic [64:0] previous_m_beat = '0;

  bit keyed = 1'b0;
  int next_detection = 0;
  int partial_dropped = 0;
  int beat_count = 0;
  logic [64:0] got [RESULT_BEATS];
  longint packet_cycle = 0;
  longint result_cycle [MAX_DETECTIONS];
  realtime result_time [MAX_DETECTIONS];
  realtime packet_time = 0;

  function automatic string beat0_fields(logic [63:0] beat);
    return $sformatf("type %h range %0d Doppler %0d kept %0d malformed %0d flagged %b bins %0d iterations %0d/%0d/%0d",
                     beat[63:56], beat[55:44], beat[43:32], beat[31:30], beat[29], beat[28:26], beat[25:24],
                     beat[14:12], beat[17:15], beat[20:18]);
  endfunction

  // Where the model flags order 2 after an update and keeps order 3 valid, the result must show that
  // sequence itself: flag bits 010, an update before the flag, no residual for order 2, and order 3 run
  // with a residual. The order run must hold at least one such detection.
  int flagged_second_orders = 0;

  function automatic void check_flagged_second_order(int d);
    logic [63:0] expected;
    logic [63:0] head;
    logic [63:0] residuals;
    bit shown;

    expected = out_beat[RESULT_BEATS * d][63:0];
    if (expected[29] || expected[25:24] != 2'd3 || expected[28:26] != 3'b010 || expected[17:15] == 3'd0) return;
    head = got[0][63:0];
    residuals = got[1][63:0];
    shown = 1'b0;
    if (head[28:26] != 3'b010) fail($sformatf("detection %0d: flagged orders %b, expected order 2 alone", d, head[28:26]));
    else if (head[17:15] == 3'd0) fail($sformatf("detection %0d: order 2 was flagged before its first update", d));
    else if (residuals[41:21] != 21'd0) fail($sformatf("detection %0d: flagged order 2 reports a residual", d));
    else if (head[20:18] == 3'd0 || residuals[62:42] == 21'd0)
      fail($sformatf("detection %0d: order 3 did not run to a residual after the flagged order 2", d));
    else if (head[31:30] == 2'd0 || head[31:30] == 2'd2) fail($sformatf("detection %0d: kept order %0d", d, head[31:30]));
    else shown = 1'b1;
    if (shown) flagged_second_orders++;
  endfunction

  function automatic void check_result();
    int d;
    bit match;
    logic [23:0] key;

    if (beat_count != RESULT_BEATS || !got[RESULT_BEATS - 1][64]) begin
      fail($sformatf("result packet of %0d beats, tlast %b on the last", beat_count, got[beat_count - 1][64]));
      return;
    end
    for (int b = 0; b < RESULT_BEATS - 1; b++) begin
      if (got[b][64]) fail($sformatf("result beat %0d carries tlast", b));
    end

    key = got[0][55:32];
    d = -1;
    if (keyed) begin
      for (int i = next_detection; i < detections; i++) begin
        if (det_key[i] == key) begin
          d = i;
          break;
        end
      end
      if (d < 0) begin
        fail($sformatf("result for range %0d Doppler %0d matches no later detection", key[23:12], key[11:0]));
        return;
      end
      for (int i = next_detection; i < d; i++) begin
        if (det_status[i] == REQUIRED) fail($sformatf("result of detection %0d is missing (detection %0d came next)", i, d));
      end
      if (det_status[d] == FORBIDDEN) fail($sformatf("detection %0d was dropped by a reset but has a result", d));
    end else begin
      d = next_detection;
      if (d >= detections) begin
        fail($sformatf("extra result: %s", beat0_fields(got[0][63:0])));
        return;
      end
    end

    match = 1'b1;
    for (int b = 0; b < RESULT_BEATS; b++) begin
      if (got[b] !== out_beat[RESULT_BEATS * d + b]) begin
        if (match) $display("detection %0d result differs from the model:", d);
        match = 1'b0;
        $display("  beat %0d got %h%s expected %h%s", b, got[b][63:0], got[b][64] ? " last" : "",
                 out_beat[RESULT_BEATS * d + b][63:0], out_beat[RESULT_BEATS * d + b][64] ? " last" : "");
      end
    end
    if (!match) begin
      $display("  got      %s", beat0_fields(got[0][63:0]));
      $display("  expected %s", beat0_fields(out_beat[RESULT_BEATS * d][63:0]));
      fail($sformatf("detection %0d result mismatch", d));
    end
    check_flagged_second_order(d);
    det_seen[d] = 1'b1;
    result_cycle[results_seen] = packet_cycle;
    result_time[results_seen] = packet_time;
    results_seen++;
    next_detection = d + 1;
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle > max_core_cycles) abort($sformatf("watchdog: %0d core cycles", core_cycle));
    if (core_cycle - last_progress > longint'(PROGRESS_LIMIT))
      abort($sformatf("watchdog: no transfer on either stream for %0d core cycles", PROGRESS_LIMIT));

    core_reset_age = core_rst_n ? 0 : core_reset_age + 1;
    core_reset_since = core_rst_n ? core_reset_since + 1 : 0;

    // Outputs mean nothing until the core reset has reached them.
    if (core_reset_age > CORE_RESET_LATENCY) monitor_on = 1'b1;

    if (monitor_on) begin
      if (core_reset_age > CORE_RESET_LATENCY && m_axis_tvalid)
        fail("m_axis_tvalid is high while core_rst_n is asserted");

      // stream rules while the tracker stalls; only core_rst_n may take a beat back
      if (core_rst_n && core_reset_since > 1 && previous_m_valid && !previous_m_ready) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid fell before the beat was taken");
        else if ({m_axis_tlast, m_axis_tdata} != previous_m_beat) fail("m_axis_tdata or m_axis_tlast changed while stalled");
      end

      if (!core_rst_n) begin
        if (beat_count != 0) partial_dropped++;
        beat_count = 0;
      end else if (m_axis_tvalid && m_axis_tready) begin
        last_progress = core_cycle;
        if (beat_count == 0) begin
          packet_cycle = core_cycle;
          packet_time = $realtime;
        end
        got[beat_count] = {m_axis_tlast, m_axis_tdata};
        beat_count++;
        if (m_axis_tlast || beat_count == RESULT_BEATS) begin
          check_result();
          beat_count = 0;
        end
      end
    end

    previous_m_valid = m_axis_tvalid;
    previous_m_ready = m_axis_tready;
    previous_m_beat = {m_axis_tlast, m_axis_tdata};
  end

  // ingress transfers count as progress for the watchdog
  int progress_transfers = 0;
  always @(posedge core_clk) begin
    if (in_transfers != progress_transfers) begin
      progress_transfers = in_transfers;
      last_progress = core_cycle;
    end
  end

  // Lane clock gating, seen through each lane's own stores. Every edge of a lane's gated clock reaches its
  // steering store. A command is taken in on the first of its 22 edges, reads the calibration table on its
  // 8th (RR passes excepted) and the residual quarter of the steering store on its 15th (RES passes after
  // the first target, and RR), and leaves the pipeline on its 22nd.
  localparam int LANES = 6;
  localparam int COMMAND_EDGES = 22;
  localparam int TABLE_READ_EDGE = 8;
  localparam int RESIDUAL_READ_EDGE = 15;
  localparam int VECTOR_WRITE_EDGE = 17;
  localparam int CHANNELS_PER_LANE = 32;

  // Parameter and amplitude writes clock a lane for a cycle each, out of any command's window. The bench
  // can't see them, so it allows up to this many such edges in a row.
  localparam int LONE_EDGES = 6;

  // Each cycle is judged this many cycles late, once every access that could account for it has been seen.
  localparam int JUDGE_DELAY = 16;
  localparam int WINDOW = 64;

  int macro_lane [activity_record::MOST_MACROS];
  int macro_role [activity_record::MOST_MACROS];
  int unsigned seen_edges [activity_record::MOST_MACROS];
  int unsigned seen_reads [activity_record::MOST_MACROS];
  int unsigned seen_writes [activity_record::MOST_MACROS];

  localparam int ROLE_NONE = -1;
  localparam int ROLE_STEERING = 4;
  localparam int ROLE_SNAPSHOT = 5;

  bit gate_checks_on = 1'b0;
  longint gate_cycle = 0;
  int gate_reset_left = 0;
  bit lane_edge_at [LANES][WINDOW];
  bit lane_needed_at [LANES][WINDOW];
  bit lane_allowed_at [LANES][WINDOW];
  bit lane_sample_read_at [LANES][WINDOW];
  int lane_edges [LANES];
  int lane_lone_edges [LANES];
  int lane_read_run [2][LANES];
  int lane_read_channel [2][LANES];

  // the number that follows key in text, or -1
  function automatic int number_after(string text, string key);
    for (int i = 0; i + key.len() < text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key && text[i + key.len()] >= "0" && text[i + key.len()] <= "9")
        return text[i + key.len()] - "0";
    end
    return -1;
  endfunction

  function automatic bit holds(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Each lane must show its steering store and its four table macros, or the checks can't run. The
  // record starts clear, since a netlist run fills the bench's variables at random.
  function automatic void start_lane_checks();
    int found [LANES];
    for (int l = 0; l < LANES; l++) begin
      found[l] = 0;
      lane_edges[l] = 0;
      lane_lone_edges[l] = 0;
      for (int kind = 0; kind < 2; kind++) begin
        lane_read_run[kind][l] = 0;
        lane_read_channel[kind][l] = 0;
      end
      for (int slot = 0; slot < WINDOW; slot++) begin
        lane_edge_at[l][slot] = 1'b0;
        lane_needed_at[l][slot] = 1'b0;
        lane_allowed_at[l][slot] = 1'b0;
        lane_sample_read_at[l][slot] = 1'b0;
      end
    end
    for (int i = 0; i < activity_record::count; i++) begin
      macro_lane[i] = number_after(activity_record::path[i], "u_lane");
      macro_role[i] = ROLE_NONE;
      if (holds(activity_record::path[i], "u_steering")) macro_role[i] = ROLE_STEERING;
      else if (holds(activity_record::path[i], "u_snapshot")) macro_role[i] = ROLE_SNAPSHOT;
      else if (number_after(activity_record::path[i], "u_cal") >= 0) macro_role[i] = number_after(activity_record::path[i], "u_cal");
      if (macro_lane[i] >= 0 && macro_lane[i] < LANES && macro_role[i] != ROLE_NONE && macro_role[i] != ROLE_SNAPSHOT)
        found[macro_lane[i]] |= 1 << macro_role[i];
      seen_edges[i] = activity_record::clock_edges[i];
      seen_reads[i] = activity_record::reads[i];
      seen_writes[i] = activity_record::writes[i];
    end
    for (int l = 0; l < LANES; l++) begin
      if (found[l] != 5'b11111) abort($sformatf("lane %0d's steering store and table macros are not all seen by the bench", l));
    end
  endfunction

  function automatic void mark(int lane, longint first, longint last, bit needed);
    for (longint c = (first > 0 ? first : 1); c <= last; c++) begin
      lane_allowed_at[lane][c % WINDOW] = 1'b1;
      if (needed) lane_needed_at[lane][c % WINDOW] = 1'b1;
    end
  endfunction

  // A run of reads must begin at channel 0 and take every channel in turn, whole passes at a time.
  localparam int TABLE_READS = 0;
  localparam int RESIDUAL_READS = 1;

  function automatic void follow_channels(int lane, int kind, bit read, int channel);
    string what;
    what = kind == TABLE_READS ? "table" : "residual";
    if (read) begin
      if (lane_read_run[kind][lane] == 0 && channel != 0)
        fail($sformatf("lane %0d: a pass began its %s reads at channel %0d", lane, what, channel));
      else if (lane_read_run[kind][lane] > 0 && channel != (lane_read_channel[kind][lane] + 1) % CHANNELS_PER_LANE)
        fail($sformatf("lane %0d: %s read of channel %0d after channel %0d", lane, what, channel,
                       lane_read_channel[kind][lane]));
      lane_read_run[kind][lane]++;
      lane_read_channel[kind][lane] = channel;
    end else if (lane_read_run[kind][lane] > 0) begin
      if (lane_read_run[kind][lane] % CHANNELS_PER_LANE != 0)
        fail($sformatf("lane %0d: %0d %s reads in a row, not whole passes", lane, lane_read_run[kind][lane], what));
      lane_read_run[kind][lane] = 0;
    end
  endfunction

  always @(negedge core_clk) begin
    bit edge_seen [LANES];
    bit table_read [LANES];
    bit residual_read [LANES];
    int table_channel [LANES];
    int residual_channel [LANES];
    bit sample_read [LANES];
    bit stored_read [LANES];
    bit vector_write [LANES];
    bit table_write;
    longint judged;
    int slot;

    if (monitor_on && !gate_checks_on) begin
      start_lane_checks();
      gate_checks_on = 1'b1;
    end
    if (gate_checks_on) begin
      gate_cycle++;
      table_write = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        edge_seen[l] = 1'b0;
        table_read[l] = 1'b0;
        residual_read[l] = 1'b0;
        sample_read[l] = 1'b0;
        stored_read[l] = 1'b0;
        vector_write[l] = 1'b0;
      end

      for (int i = 0; i < activity_record::count; i++) begin
        int lane;
        lane = macro_lane[i];
        if (lane >= 0 && lane < LANES) begin
          if (macro_role[i] == ROLE_STEERING) begin
            if (activity_record::clock_edges[i] != seen_edges[i]) edge_seen[lane] = 1'b1;
            if (activity_record::reads[i] != seen_reads[i]) stored_read[lane] = 1'b1;
            if (activity_record::reads[i] != seen_reads[i] && activity_record::read_address[i][6:5] == 2'd3) begin
              residual_read[lane] = 1'b1;
              residual_channel[lane] = activity_record::read_address[i][4:0];
            end
            if (activity_record::writes[i] != seen_writes[i] && activity_record::write_address[i][6:5] != 2'd3)
              vector_write[lane] = 1'b1;
          end else if (macro_role[i] == ROLE_SNAPSHOT) begin
            if (activity_record::reads[i] != seen_reads[i]) sample_read[lane] = 1'b1;
          end else if (macro_role[i] >= 0 && macro_role[i] < 4) begin
            if (activity_record::reads[i] != seen_reads[i]) begin
              table_read[lane] = 1'b1;
              table_channel[lane] = 8 * macro_role[i] + activity_record::read_address[i][7:5];
            end
            if (activity_record::writes[i] != seen_writes[i]) table_write = 1'b1;
          end
        end
        seen_edges[i] = activity_record::clock_edges[i];
        seen_reads[i] = activity_record::reads[i];
        seen_writes[i] = activity_record::writes[i];
      end

      // A reset holds every gate open and may cut a pass short.
      if (!core_rst_n) gate_reset_left = CORE_RESET_LATENCY + 2;
      else if (gate_reset_left > 0) gate_reset_left--;

      for (int l = 0; l < LANES; l++) begin
        slot = gate_cycle % WINDOW;
        lane_edge_at[l][slot] = edge_seen[l];
        lane_sample_read_at[l][slot] = sample_read[l];
        if (edge_seen[l]) lane_edges[l]++;

        // A command reads one operand store, and only AX commands write target vectors, on their 17th edge
        // after reading the snapshot on their 15th.
        if (sample_read[l] && stored_read[l])
          fail($sformatf("lane %0d: the snapshot and the steering store were read on one edge", l));
        if (vector_write[l] && !lane_sample_read_at[l][(gate_cycle - (VECTOR_WRITE_EDGE - RESIDUAL_READ_EDGE)) % WINDOW])
          fail($sformatf("lane %0d: a target vector was written by a command that read no sample", l));
        if (gate_reset_left > 0) begin
          lane_allowed_at[l][slot] = 1'b1;
          lane_read_run[TABLE_READS][l] = 0;
          lane_read_run[RESIDUAL_READS][l] = 0;
        end else begin
          follow_channels(l, TABLE_READS, table_read[l], table_channel[l]);
          follow_channels(l, RESIDUAL_READS, residual_read[l], residual_channel[l]);
        end

        // the command's own edges, and the two edges of a table write in any lane
        if (table_read[l])
          mark(l, gate_cycle - (TABLE_READ_EDGE - 1), gate_cycle + (COMMAND_EDGES - TABLE_READ_EDGE), 1'b1);
        if (residual_read[l])
          mark(l, gate_cycle - (RESIDUAL_READ_EDGE - 1), gate_cycle + (COMMAND_EDGES - RESIDUAL_READ_EDGE), 1'b1);
        if (table_write) mark(l, gate_cycle - 1, gate_cycle, 1'b0);

        judged = gate_cycle - JUDGE_DELAY;
        if (judged > 0) begin
          slot = judged % WINDOW;
          if (lane_needed_at[l][slot] && !lane_edge_at[l][slot])
            fail($sformatf("lane %0d: its clock stopped with a command in its pipeline", l));
          if (lane_edge_at[l][slot] && !lane_allowed_at[l][slot]) begin
            lane_lone_edges[l]++;
            if (lane_lone_edges[l] == LONE_EDGES + 1)
              fail($sformatf("lane %0d: its clock ran %0d cycles with no command in its pipeline", l, LONE_EDGES + 1));
          end else begin
            lane_lone_edges[l] = 0;
          end
          lane_edge_at[l][slot] = 1'b0;
          lane_needed_at[l][slot] = 1'b0;
          lane_allowed_at[l][slot] = 1'b0;
        end
      end
    end
  end

  // script steps
  function automatic void step(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic in_cycles(int count);
    repeat (count) @(posedge in_clk);
  endtask

  // Offer beats up to (not including) the limit and wait until all are taken.
  task automatic send_to(int limit);
    send_limit = limit;
    wait_sent(limit);
  endtask

  task automatic wait_sent(int limit);
    while (send_next < limit) @(posedge in_clk);
  endtask

  task automatic wait_seen(int detection);
    while (!det_seen[detection]) @(posedge core_clk);
  endtask

  task automatic in_reset_pulse();
    @(posedge in_clk);
    in_reset_request = 1'b1;
    in_cycles(RESET_CYCLES + 1);
    in_reset_request = 1'b0;
    in_cycles(1);
  endtask

  // The detector is not reset with core_rst_n. With keep_sending it goes on offering beats during the
  // reset, otherwise it offers the next beats as the reset ends.
  task automatic core_reset_pulse(int release_limit, bit keep_sending);
    @(posedge core_clk);
    core_reset_request = 1'b1;
    if (keep_sending) send_limit = release_limit;
    core_cycles(RESET_CYCLES + 8);
    core_reset_request = 1'b0;
    send_limit = release_limit;
    core_cycles(1);
  endtask

  task automatic power_up();
    core_reset_request = 1'b1;
    in_reset_request = 1'b1;
    restart_at = 0;
    send_limit = 0;
    in_cycles(RESET_CYCLES + 4);
    core_reset_request = 1'b0;
    in_reset_request = 1'b0;
  endtask

  // With no detection in flight and no configuration write, every lane's clock stays stopped.
  task automatic idle_lanes(int cycles, string window);
    int edges_before [LANES];
    for (int l = 0; l < LANES; l++) edges_before[l] = lane_edges[l];
    core_cycles(cycles);
    if (!gate_checks_on) fail("the lane clock checks never started");
    for (int l = 0; l < LANES; l++) begin
      if (lane_edges[l] != edges_before[l])
        fail($sformatf("lane %0d: its clock ran %0d cycles %s", l, lane_edges[l] - edges_before[l], window));
    end
  endtask

  task automatic wait_done();
    bit done;
    forever begin
      done = 1'b1;
      for (int d = 0; d < detections; d++) begin
        if (det_status[d] == REQUIRED && !det_seen[d]) done = 1'b0;
      end
      if (done) break;
      core_cycles(64);
    end
  endtask

  task automatic finish_run();
    idle_lanes(600, "after the last result");
    if (beat_count != 0) fail($sformatf("result packet left unfinished after %0d beats", beat_count));
    if (test_name == "order" && flagged_second_orders == 0)
      fail("no result showed order 2 flagged after an update and a valid order 3");
    $display("%s: %0d results checked, %0d of %0d detections, %0d core cycles", test_name, results_seen,
             next_detection, detections, core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // runs
  task automatic run_stream(int gap, int ready);
    gap_percent = gap;
    ready_percent = ready;
    power_up();
    send_to(in_count);
    wait_done();
  endtask

  // Mean spacing of results over an even number of intervals, starting with the second result of the first pair.
  task automatic run_workload();
    int first;
    int last;
    int intervals;
    longint mean;
    realtime idle_start;

    run_stream(0, 100);
    first = 1;
    last = first + ((results_seen - 1 - first) / 2) * 2;
    intervals = last - first;
    if (intervals < 8) begin
      fail($sformatf("workload gave %0d results, too few for eight intervals after the first pair", results_seen));
    end else begin
      for (int i = 1; i < results_seen; i++) $display("result %0d after %0d cycles", i, result_cycle[i] - result_cycle[i - 1]);
      mean = (result_cycle[last] - result_cycle[first] + longint'(intervals / 2)) / longint'(intervals);
      $display("FIGURE cycles_per_detection %0d", mean);
      $display("FIGURE load_start_ns %0d", longint'(result_time[first]));
      $display("FIGURE load_end_ns %0d", longint'(result_time[last]));
    end

    // idle with clocks running, for the idle power figure
    core_cycles(200);
    idle_start = $realtime;
    idle_lanes(2400, "in the idle window");
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
  endtask

  // in_rst_n alone: a stalled result beat, a detection iterating, a header in the first cycle after
  // reset, then a reset in mid-packet.
  task automatic run_in_reset();
    if (detections < 5) abort("the reset case needs at least five detections");
    gap_percent = 10;
    ready_mode = READY_LOW;
    power_up();

    step("detections 0 and 1, first result stalled");
    send_to(det_last[1] + 1);
    while (!m_axis_tvalid) @(posedge core_clk);
    core_cycles(100);
    restart_at = det_last[1] + 1;
    send_limit = det_last[2] + 1;
    in_reset_pulse();
    core_cycles(50);
    if (!m_axis_tvalid) fail("no result beat was stalled through the in_clk reset");
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_sent(det_last[2] + 1);

    step("in_clk reset in mid-packet");
    send_to(det_first[3] + 20);
    det_status[3] = FORBIDDEN;
    restart_at = det_last[3] + 1;
    send_limit = det_last[4] + 1;
    in_reset_pulse();
    wait_sent(det_last[4] + 1);

    step("remaining detections");
    send_to(in_count);
    wait_done();
  endtask

  // core_rst_n alone: with the core idle, in mid-packet, and with a result half sent and a
  // detection in flight. Detections after each reset are checked against the model.
  task automatic run_core_reset();
    int cut_before;
    if (detections < 6) abort("the reset case needs at least six detections");
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 100;
    power_up();

    step("detection 0, register writes, then a core reset while idle");
    send_to(det_last[0] + 1);
    wait_seen(0);
    send_to(det_first[1]);
    core_cycles(300);
    core_reset_pulse(det_last[1] + 1, 1'b0);
    wait_sent(det_last[1] + 1);
    wait_seen(1);

    step("core reset in mid-packet");
    send_to(det_first[2] + 20);
    det_status[2] = FORBIDDEN;
    core_reset_pulse(det_last[3] + 1, 1'b1);
    wait_sent(det_last[3] + 1);

    step("core reset with a result half sent");
    send_limit = det_last[4] + 1;
    ready_mode = READY_CUT;
    while (!cut_taken) @(posedge core_clk);
    wait_sent(det_last[4] + 1);
    core_cycles(20);
    det_status[3] = FORBIDDEN;
    det_status[4] = FORBIDDEN;
    cut_before = partial_dropped;
    core_reset_pulse(det_last[5] + 1, 1'b0);
    if (partial_dropped == cut_before) fail("no result packet was cut by the core reset");
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_sent(det_last[5] + 1);

    step("remaining detections");
    send_to(in_count);
    wait_done();
  endtask

  initial begin
    int seed;
    string directory;
    string case_name;

    if (!$value$plusargs("test=%s", test_name)) abort("no +test given");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    in_random = xorshift(in_random ^ seed);
    core_random = xorshift(core_random ^ (seed * 7919));
    directory = "tests/cases";
    void'($value$plusargs("cases=%s", directory));

    case (test_name)
      "workload": case_name = "workload";
      "mixed", "back_to_back", "stall": case_name = "mixed";
      "edges": case_name = "edges";
      "malformed": case_name = "malformed";
      "order": case_name = "order";
      "calibration": case_name = "calibration";
      "in_reset", "core_reset": case_name = "reset";
      "bins": case_name = "bins";
      default: abort($sformatf("unknown test %s", test_name));
    endcase
    void'($value$plusargs("case=%s", case_name));
    keyed = (test_name == "in_reset" || test_name == "core_reset");
    load_case(directory, case_name, keyed);

    // Registers changed before a core reset must be back at their reset values after it, so the
    // model's results still hold.
    if (test_name == "core_reset") begin
      insert_writes(det_last[0] + 1, '{16'h2000, 16'h2001, 16'h2002}, '{64'd0, 64'd1, 64'h07F000});
    end
    if (test_name == "workload" && detections > WORKLOAD_DETECTIONS) begin
      detections = WORKLOAD_DETECTIONS;
      in_count = det_last[detections - 1] + 1;
      $display("workload limited to %0d detections", detections);
    end
    $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period_ns);

    max_core_cycles = 60000 + 20000 * longint'(detections);
    case (test_name)
      "workload": run_workload();
      "mixed": run_stream(20, 75);
      "back_to_back": run_stream(0, 100);
      "stall": begin
        stall_max = 3000;
        hold_after = 1;
        hold_cycles = 25000;
        run_stream(5, 60);
      end
      "edges": run_stream(10, 90);
      "malformed": run_stream(15, 50);
      "order": run_stream(5, 60);
      "calibration": run_stream(0, 50);
      "in_reset": run_in_reset();
      "core_reset": run_core_reset();
      "bins": begin
        // The hold lasts several one-bin detections, so both contexts end up with a finished result waiting.
        hold_after = 2;
        hold_cycles = 4000;
        run_stream(5, 80);
      end
      default: ;
    endcase
    finish_run();
  end

endmodule
