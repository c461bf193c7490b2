// Directed tests: core resets around held ingress beats, and the solver loop after flagged orders
`timescale 1ns/1ps

module directed_tb;

  localparam int TABLE_WORDS = 6144;
  localparam int MAX_BEATS = TABLE_WORDS + 4000;
  localparam int MAX_DETECTIONS = 64;
  localparam int MAX_RESULTS = 64;
  localparam int RESULT_BEATS = 5;
  localparam logic [63:0] UNIT_GAINS = 64'h0000_4000_0000_4000;
  localparam logic [7:0] DETECTION = 8'hD1;
  localparam logic [7:0] CONFIGURATION = 8'hC5;

  localparam int POWER_UP_CYCLES = 24;
  localparam int CORE_RESET_CYCLES = 16;

  // Inputs change this long after the clock edge, so no flop sees an input change on its own edge.
  localparam real INPUT_SKEW = 0.2;

  // clocks
  logic core_clk = 1'b0;
  logic in_clk = 1'b0;

  initial begin
    forever begin
      #0.417 core_clk = 1'b1;
      #0.416 core_clk = 1'b0;
    end
  end

  initial begin
    #0.371;
    forever begin
      #0.5 in_clk = ~in_clk;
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
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // reporting
  string test_name = "";
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void abort(string message);
    $display("FAIL at %0.3f ns: %s", $realtime, message);
    $display("DIRECTED %s: FAIL", test_name);
    $finish;
  endfunction

  // stream and expected results
  logic [128:0] beat [MAX_BEATS];
  logic [64:0] expected [MAX_DETECTIONS * RESULT_BEATS];
  int beat_count = 0;
  int detections = 0;
  int det_first [MAX_DETECTIONS];
  int det_last [MAX_DETECTIONS];
  logic [23:0] det_key [MAX_DETECTIONS];
  int configs = 0;
  int config_first [MAX_DETECTIONS];
  int config_last [MAX_DETECTIONS];

  // A generated file: its first line says so, the next holds the count, then one hex word a line.
  task automatic read_hex(string path, int digits, output logic [131:0] words [$]);
    int fd;
    int count;
    string line;
    logic [131:0] value;

    fd = $fopen(path, "r");
    if (fd == 0) abort($sformatf("cannot open %s", path));
    void'($fgets(line, fd));
    if (line.substr(0, 11) != "// Generated") abort($sformatf("%s: no generated line", path));
    count = -1;
    words.delete();
    while ($fgets(line, fd)) begin
      if (line.len() < digits) continue;
      if ($sscanf(line.substr(0, digits - 1), "%h", value) != 1) abort($sformatf("%s: bad line %s", path, line));
      if (count < 0) count = int'(value);
      else words.push_back(value);
    end
    $fclose(fd);
    if (count != words.size()) abort($sformatf("%s: count %0d, file holds %0d", path, count, words.size()));
  endtask

  task automatic load(string directory);
    logic [131:0] words [$];
    int first;

    // calibration table, every gain 1.0
    beat[0] = {1'b0, CONFIGURATION, 120'b0};
    for (int i = 0; i < TABLE_WORDS; i++) beat[1 + i] = {i == TABLE_WORDS - 1, 16'(i), 48'b0, UNIT_GAINS};
    beat_count = TABLE_WORDS + 1;

    read_hex({directory, "/", test_name, ".in.hex"}, 33, words);
    foreach (words[i]) beat[beat_count + i] = words[i][128:0];
    beat_count += words.size();

    // packets
    first = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (beat[i][128]) begin
        if (beat[first][127:120] == DETECTION) begin
          det_first[detections] = first;
          det_last[detections] = i;
          det_key[detections] = beat[first][119:96];
          detections++;
        end else if (beat[first][127:120] == CONFIGURATION) begin
          config_first[configs] = first;
          config_last[configs] = i;
          configs++;
        end
        first = i + 1;
      end
    end

    read_hex({directory, "/", test_name, ".out.hex"}, 17, words);
    if (words.size() != RESULT_BEATS * detections)
      abort($sformatf("%0d expected result beats for %0d detections", words.size(), detections));
    foreach (words[i]) expected[i] = words[i][64:0];
    $display("%s: %0d ingress beats, %0d configuration packets, %0d detections", test_name, beat_count, configs,
             detections);
  endtask

  // Ingress driver, counting in_clk edges. It offers beats below send_limit back to back.
  longint in_edge = 0;
  int send_next = 0;
  int send_limit = 0;
  longint taken_edge [MAX_BEATS];
  bit watch_ready = 1'b0;
  longint ready_low_edge = -1;
  longint ready_high_edge = -1;

  always @(posedge in_clk) begin
    int next;
    in_edge++;
    next = send_next;
    if (s_axis_tvalid && s_axis_tready) begin
      taken_edge[send_next] = in_edge;
      next = send_next + 1;
    end
    if (!in_rst_n) begin
      s_axis_tvalid <= #(INPUT_SKEW) 1'b0;
    end else if (next < send_limit) begin
      s_axis_tvalid <= #(INPUT_SKEW) 1'b1;
      s_axis_tdata <= #(INPUT_SKEW) beat[next][127:0];
      s_axis_tlast <= #(INPUT_SKEW) beat[next][128];
    end else begin
      s_axis_tvalid <= #(INPUT_SKEW) 1'b0;
    end
    send_next <= next;

    if (watch_ready && ready_low_edge < 0 && !s_axis_tready) ready_low_edge = in_edge;
    if (watch_ready && ready_low_edge >= 0 && ready_high_edge < 0 && s_axis_tready) ready_high_edge = in_edge;
  end

  // Result monitor. The tracker shares core_rst_n, which drops a result packet in progress.
  longint core_cycle = 0;
  longint max_core_cycles = 200000;
  logic [64:0] partial [RESULT_BEATS];
  int partial_beats = 0;
  logic [64:0] result [MAX_RESULTS][RESULT_BEATS];
  longint result_cycle [MAX_RESULTS];
  int results = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle > max_core_cycles) abort($sformatf("watchdog: %0d core cycles", core_cycle));
    m_axis_tready <= #(INPUT_SKEW) core_rst_n;
    if (!core_rst_n) begin
      partial_beats = 0;
    end else if (m_axis_tvalid && m_axis_tready) begin
      if (partial_beats == RESULT_BEATS) abort("result packet longer than five beats");
      partial[partial_beats] = {m_axis_tlast, m_axis_tdata};
      partial_beats++;
      if (m_axis_tlast) begin
        if (results == MAX_RESULTS) abort("too many results");
        for (int b = 0; b < RESULT_BEATS; b++) result[results][b] = b < partial_beats ? partial[b] : 'x;
        if (partial_beats != RESULT_BEATS) fail($sformatf("result packet of %0d beats", partial_beats));
        result_cycle[results] = core_cycle;
        results++;
        partial_beats = 0;
      end
    end
  end

  // checks
  function automatic int detection_of(logic [23:0] key);
    for (int d = 0; d < detections; d++) begin
      if (det_key[d] == key) return d;
    end
    return -1;
  endfunction

  function automatic string name_of(int r);
    return $sformatf("range %0d Doppler %0d", result[r][0][55:44], result[r][0][43:32]);
  endfunction

  // Result r must be detection d's, equal to the model's.
  function automatic void check_result(int r, int d, string what);
    int got;
    got = detection_of(result[r][0][55:32]);
    if (got != d) begin
      fail($sformatf("%s: result %0d is for %s (detection %0d), expected detection %0d's", what, r, name_of(r), got, d));
      return;
    end
    for (int b = 0; b < RESULT_BEATS; b++) begin
      if (result[r][b] !== expected[RESULT_BEATS * d + b]) begin
        fail($sformatf("%s: detection %0d beat %0d is %h, the model gives %h", what, d, b, result[r][b],
                       expected[RESULT_BEATS * d + b]));
      end
    end
    $display("%0.3f ns: %s: result %0d is detection %0d's (%s), core cycle %0d", $realtime, what, r, d, name_of(r),
             result_cycle[r]);
  endfunction

  task automatic wait_results(int count);
    while (results < count) @(posedge core_clk);
  endtask

  task automatic wait_taken(int index);
    while (send_next <= index) @(posedge in_clk);
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    in_rst_n = 1'b0;
    repeat (POWER_UP_CYCLES) @(posedge in_clk);
    @(posedge in_clk);
    in_rst_n <= #(INPUT_SKEW) 1'b1;
    @(posedge core_clk);
    core_rst_n <= #(INPUT_SKEW) 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  // core_rst_n low for CORE_RESET_CYCLES edges of core_clk, with the in_clk edge count at its fall
  longint fall_edge;

  task automatic core_reset();
    @(posedge core_clk);
    #(INPUT_SKEW);
    core_rst_n = 1'b0;
    fall_edge = in_edge;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(INPUT_SKEW);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    do @(posedge in_clk); while (!s_axis_tready);
  endtask

  // Drain: no further result within this many core cycles
  task automatic expect_quiet(int count, int cycles);
    repeat (cycles) @(posedge core_clk);
    if (results > count) fail($sformatf("%0d results where %0d were expected, the next for %s", results, count,
                                        name_of(count)));
    else if (results < count) fail($sformatf("%0d results where %0d were expected", results, count));
  endtask

  // tests

  // A and B fill both slots, C's header waits in the port register and its first body beat in the skid
  // register when the core reset comes. C must be dropped with its tail, and D's result comes first.
  task automatic run_held_header();
    int header;
    power_up();
    header = det_first[2];
    send_limit = det_last[2] + 1;
    wait_taken(header);
    $display("C's header taken at in_clk edge %0d", taken_edge[header]);
    wait_taken(header + 1);
    do @(posedge in_clk); while (s_axis_tready);
    repeat (2) @(posedge in_clk);
    if (!(dut.u_ingress.head_valid && dut.u_ingress.skid_valid))
      abort($sformatf("port and skid registers hold %b%b, both must be full", dut.u_ingress.head_valid,
                      dut.u_ingress.skid_valid));
    if (dut.u_ingress.head_data != beat[header][127:0] || dut.u_ingress.skid_data != beat[header + 1][127:0])
      abort("the port register does not hold C's header, or the skid register its first body beat");
    if (send_next != header + 2) abort($sformatf("%0d beats of C taken, expected 2", send_next - header));
    if (results != 0) abort("a result left before the core reset, so A and B are no longer being fitted");
    $display("in_clk edge %0d: port and skid registers full with C's header and first body beat, tready low",
             in_edge);

    core_reset();
    $display("core reset from in_clk edge %0d, %0d core cycles", fall_edge, CORE_RESET_CYCLES);
    wait_ready();
    $display("in_clk edge %0d: tready high again", in_edge);
    send_limit = beat_count;
    wait_results(1);
    check_result(0, 3, "first result after the core reset");
    expect_quiet(1, 4000);
  endtask

  // Both slots are busy, so the writes of the filler packet wait in the stream FIFO. Its last write stalls
  // in the port register with the next packet's header in the skid register when the core reset comes. The
  // writes of that packet must not be applied, so D is fitted with the reset values.
  task automatic run_held_config();
    int late;
    power_up();
    late = config_first[configs - 1];
    send_limit = beat_count;
    do @(posedge in_clk); while (send_next < det_first[detections - 1] - 10 || s_axis_tready);
    repeat (2) @(posedge in_clk);
    if (!(dut.u_ingress.head_valid && dut.u_ingress.skid_valid))
      abort($sformatf("port and skid registers hold %b%b, both must be full", dut.u_ingress.head_valid,
                      dut.u_ingress.skid_valid));
    if (dut.u_ingress.head_data != beat[late - 1][127:0] || dut.u_ingress.skid_data != beat[late][127:0] ||
        send_next != late + 1)
      abort($sformatf("beat %0d taken last, where the header at beat %0d must wait in the skid register", send_next - 1,
                      late));
    if (results != 0) abort("a result left before the core reset, so the writes no longer wait");
    $display("in_clk edge %0d: filler's last write in the port register, the next header in the skid register", in_edge);

    core_reset();
    wait_ready();
    wait_results(1);
    check_result(0, detections - 1, "first result after the core reset");
    expect_quiet(1, 4000);
  endtask

  // One core reset per step, with the header of detection E offered half an in_clk cycle later each
  // time. E is dropped when its header was taken before s_axis_tready fell, and must give its result when
  // taken after the reset. Detection F follows E and must give its result either way.
  task automatic run_reset_sweep();
    int e;
    int f;
    int first;
    int offset;
    bit dropped;
    power_up();
    send_limit = config_last[0] + 1;
    wait_taken(config_last[0]);
    for (int s = 0; s < detections / 2; s++) begin
      e = 2 * s;
      f = e + 1;
      first = results;
      repeat (300) @(posedge core_clk);
      if (!s_axis_tready) abort("tready low before the core reset");
      ready_low_edge = -1;
      ready_high_edge = -1;
      watch_ready = 1'b1;
      @(posedge core_clk);
      fork
        core_reset();
        begin
          #(0.5 * s + 0.05);
          send_limit = det_last[f] + 1;
        end
      join
      wait_taken(det_last[f]);
      watch_ready = 1'b0;
      offset = int'(taken_edge[det_first[e]] - fall_edge - 1);
      dropped = taken_edge[det_first[e]] < ready_high_edge;
      wait_results(first + 1);
      repeat (3000) @(posedge core_clk);
      $display("step %0d: E's header taken %0d in_clk cycles after core_rst_n fell, tready low from %0d to %0d, %0d results",
               s, offset, ready_low_edge - fall_edge - 1, ready_high_edge - fall_edge - 1, results - first);
      if (dropped && results != first + 1) begin
        fail($sformatf("step %0d: E's header was taken before tready fell, and %0d results came where F's alone was due",
                       s, results - first));
      end else if (!dropped && results != first + 2) begin
        fail($sformatf("step %0d: E's header was taken after the reset, and %0d results came where E's and F's were due",
                       s, results - first));
      end
      if (!dropped) check_result(first, e, $sformatf("step %0d, E", s));
      check_result(results - 1, f, $sformatf("step %0d, F", s));
    end
  endtask

  // One detection on an idle block; its result must match the model, and no assertion may fire.
  task automatic run_single();
    power_up();
    send_limit = beat_count;
    wait_results(1);
    check_result(0, 0, "result");
    expect_quiet(1, 2000);
  endtask

  initial begin
    string directory;
    if (!$value$plusargs("test=%s", test_name)) abort("no +test given");
    directory = "tests/directed";
    void'($value$plusargs("cases=%s", directory));
    load(directory);
    case (test_name)
      "held_header": run_held_header();
      "held_config": run_held_config();
      "reset_sweep": run_reset_sweep();
      "flagged_step", "flagged_amplitude": run_single();
      default: abort($sformatf("unknown test %s", test_name));
    endcase
    $display("DIRECTED %s: %s, %0d results, %0d core cycles", test_name, errors == 0 ? "PASS" : "FAIL", results,
             core_cycle);
    $finish;
  end

endmodule
