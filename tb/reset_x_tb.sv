// Control outputs stay known after reset from an unknown start
`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 24;
  localparam int IDLE_CYCLES = 300;
  localparam int MAX_BEATS = 8192;
  localparam int RESULT_BEATS = 5;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam real INPUT_SKEW = 0.2;

  // clocks, the ingress clock offset so that the edges drift against each other
  logic core_clk = 1'b0;
  logic in_clk = 1'b0;

  always #0.4165 core_clk = ~core_clk;

  initial begin
    #0.371;
    forever #0.5 in_clk = ~in_clk;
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
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // vectors: a count line, then one beat a line
  logic [131:0] in_file [MAX_BEATS + 1];
  logic [131:0] out_file [MAX_BEATS + 1];
  int send_limit = 0;

  initial begin
    int first;
    int packets;
    string directory;

    directory = "tests/cases";
    void'($value$plusargs("cases=%s", directory));
    $readmemh({directory, "/reset.in.hex"}, in_file);
    $readmemh({directory, "/reset.out.hex"}, out_file);
    if ($isunknown(in_file[0]) || in_file[0] > MAX_BEATS || $isunknown(out_file[0]) || out_file[0] < RESULT_BEATS)
      $fatal(1, "cannot read the reset case from %s", directory);

    // the configuration packet and the first detection
    packets = 0;
    for (int i = 1; i <= in_file[0] && packets < 2; i++) begin
      if (in_file[i][128]) begin
        packets++;
        send_limit = i;
      end
    end
    if (packets < 2 || in_file[send_limit - 48][127:120] != 8'hD1)
      $fatal(1, "the reset case does not start with a configuration and a detection");
  end

  // reset state of both domains
  int in_edges = 0;
  int core_edges = 0;
  bit in_released = 1'b0;
  bit core_released = 1'b0;

  always @(posedge in_clk) begin
    in_edges++;
    if (in_edges == RESET_CYCLES) begin
      in_rst_n <= #(INPUT_SKEW) 1'b1;
      in_released <= #(INPUT_SKEW) 1'b1;
    end
  end

  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges == RESET_CYCLES) begin
      core_rst_n <= #(INPUT_SKEW) 1'b1;
      core_released <= #(INPUT_SKEW) 1'b1;
    end
  end

  // unknown control outputs, checked on every edge of either clock once both resets have ended
  int unknown_count = 0;

  function automatic void check_known(string name, logic value);
    if (!$isunknown(value)) return;
    unknown_count++;
    if (unknown_count <= 10) $display("%0.3f ns: %s is %b", $realtime, name, value);
  endfunction

  always @(core_clk or in_clk) begin
    if (in_released && core_released) begin
      check_known("s_axis_tready", s_axis_tready);
      check_known("m_axis_tvalid", m_axis_tvalid);
      check_known("m_axis_tlast", m_axis_tlast);
    end
  end

  // ingress driver, started by the script below
  bit sending = 1'b0;
  int next_beat = 1;

  always @(posedge in_clk) begin
    int next;
    next = next_beat;
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) next = next + 1;
    if (sending && next <= send_limit) begin
      s_axis_tvalid <= #(INPUT_SKEW) 1'b1;
      s_axis_tdata <= #(INPUT_SKEW) in_file[next][127:0];
      s_axis_tlast <= #(INPUT_SKEW) in_file[next][128];
    end else begin
      s_axis_tvalid <= #(INPUT_SKEW) 1'b0;
    end
    next_beat <= next;
  end

  // result monitor
  int result_beats = 0;
  int mismatches = 0;

  always @(posedge core_clk) begin
    if (core_released && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (result_beats < RESULT_BEATS && {m_axis_tlast, m_axis_tdata} !== out_file[1 + result_beats][64:0]) begin
        mismatches++;
        $display("%0.3f ns: result beat %0d is %b %h, the model gives %h", $realtime, result_beats, m_axis_tlast,
                 m_axis_tdata, out_file[1 + result_beats][64:0]);
      end
      result_beats++;
    end
  end

  // script
  initial begin
    repeat (RESET_CYCLES + IDLE_CYCLES) @(posedge core_clk);

    $display("%0.3f ns: sending the calibration table and one detection", $realtime);
    sending = 1'b1;
    @(posedge core_clk);
    m_axis_tready <= #(INPUT_SKEW) 1'b1;
    fork
      begin
        wait (result_beats >= RESULT_BEATS);
        $display("%0.3f ns: result read, %0d ingress beats sent", $realtime, next_beat - 1);
      end
      begin
        repeat (WATCHDOG_CYCLES) @(posedge core_clk);
        $error("watchdog: no result after %0d core cycles", WATCHDOG_CYCLES);
      end
    join_any
    disable fork;

    repeat (IDLE_CYCLES) @(posedge core_clk);
    if (result_beats != RESULT_BEATS) $error("%0d result beats, expected %0d", result_beats, RESULT_BEATS);
    if (mismatches != 0) $error("%0d result beats differ from the model", mismatches);
    if (unknown_count != 0) $error("%0d samples of an unknown control output", unknown_count);
    if (result_beats == RESULT_BEATS && mismatches == 0 && unknown_count == 0)
      $display("control outputs known from the end of reset for %0d core cycles: PASS", core_edges - RESET_CYCLES);
    $finish;
  end

endmodule
