// Scan shift through every chain of the routed top
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chain_lengths.svh"

  localparam real PERIOD = 10.0;
  localparam int RANDOM_BITS = 256;

  // Shift clocks, run one at a time, so that a flop on the other clock stops its chain. Each stops low.
  logic core_clk = 1'b0;
  logic in_clk = 1'b0;
  logic core_running = 1'b0;
  logic in_running = 1'b0;

  always #(PERIOD / 2) core_clk = core_running ? ~core_clk : 1'b0;
  always #(PERIOD / 2) in_clk = in_running ? ~in_clk : 1'b0;

  // design under test, held in reset and in shift
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire s_axis_tready;

  aoa_estimator dut (
    .core_clk(core_clk),
    .core_rst_n(1'b0),
    .in_clk(in_clk),
    .in_rst_n(1'b0),
    .s_axis_tdata(128'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tlast(m_axis_tlast),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Each chain gets an alternating flush as long as itself, then random bits of its own.
  bit stream [CHAINS][$];
  logic observed [CHAINS][$];
  int errors [CHAINS];
  int first_error [CHAINS];

  function automatic bit expected(int chain, int cycle, int delay);
    return stream[chain][cycle - delay] ^ bit'(delay % 2);
  endfunction

  // Drive each bit after the falling edge, and read scan_out there before the next one goes in. The bit
  // driven before rising edge n comes out after rising edge n + length - 1, inverted by an odd length.
  task automatic shift(int chain);
    int length = CHAIN_LENGTH[chain];
    int cycles = stream[chain].size() + length - 1;

    observed[chain].push_back(scan_out[chain]);
    scan_in[chain] = stream[chain][0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      if (CHAIN_ON_IN_CLK[chain])
        @(negedge in_clk);
      else
        @(negedge core_clk);
      observed[chain].push_back(scan_out[chain]);
      if (cycle >= length && observed[chain][cycle] !== expected(chain, cycle, length)) begin
        if (errors[chain] == 0)
          first_error[chain] = cycle;
        errors[chain]++;
      end
      scan_in[chain] = cycle < stream[chain].size() ? stream[chain][cycle] : 1'b0;
    end
  endtask

  // The delay after which the random bits come out, or -1 when they do not
  function automatic int seen_length(int chain);
    int size = stream[chain].size();
    int first = CHAIN_LENGTH[chain];
    for (int delay = 1; delay <= size; delay++) begin
      int compared = 0;
      bit match = 1'b1;
      for (int cycle = first + delay; cycle < observed[chain].size() && cycle - delay < size && match; cycle++) begin
        match = observed[chain][cycle] === expected(chain, cycle, delay);
        compared++;
      end
      if (match && compared >= RANDOM_BITS / 4)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int seed;
    int failed;

    seed = 1;
    failed = 0;
    if (CHAINS != $bits(scan_in))
      $fatal(1, "the chain table has %0d chains for %0d scan inputs", CHAINS, $bits(scan_in));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int i = 0; i < CHAIN_LENGTH[chain]; i++)
        stream[chain].push_back(bit'(i % 2));
      for (int i = 0; i < RANDOM_BITS; i++)
        stream[chain].push_back(bit'($urandom_range(1)));
    end

    // The chains of each clock at once. A clock starts off its ticks, so that the first bit is in before
    // the first edge.
    for (int on_in_clk = 1; on_in_clk >= 0; on_in_clk--) begin
      #(PERIOD / 4);
      in_running = on_in_clk;
      core_running = !on_in_clk;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_ON_IN_CLK[chain] == on_in_clk) begin
          fork
            automatic int index = chain;
            shift(index);
          join_none
        end
      end
      wait fork;
      in_running = 1'b0;
      core_running = 1'b0;
    end

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string clock = CHAIN_ON_IN_CLK[chain] ? "in_clk  " : "core_clk";
      automatic int compared = stream[chain].size();
      if (errors[chain] == 0) begin
        $display("chain %2d on %s length %5d: PASS (%0d bits)", chain, clock, CHAIN_LENGTH[chain], compared);
      end else begin
        automatic int seen = seen_length(chain);
        failed++;
        $display("chain %2d on %s length %5d: FAIL (%0d of %0d bits wrong, first at cycle %0d, %s)",
                 chain, clock, CHAIN_LENGTH[chain], errors[chain], compared, first_error[chain],
                 seen < 0 ? "random bits not seen" : $sformatf("random bits seen after %0d cycles", seen));
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0)
      $fatal(1, "SCAN SHIFT FAIL");
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
