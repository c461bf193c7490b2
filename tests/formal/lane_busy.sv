// Proof that the lane's busy term needs only its last stage: a gate that drops any earlier stages opens in
// the same cycles. With FREE_COMMANDS the commands come in runs of any length, and the proof must fail.
module busy_harness
  import aoa_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic       start_ctx,
  input  logic       start_slot,
  input  logic [1:0] start_phase,
  input  logic [1:0] start_order,
  input  logic       other_enable,
  input  logic       read_first,
  input  logic       free_command
);
  localparam int DEPTH = 21;

  logic cmd_valid, walker_valid, cmd_ctx, cmd_slot, tag_valid, busy_walker, phase_end, phase_end_ctx;
  logic [2:0] cmd_type;
  logic [1:0] cmd_j, cmd_k;
  logic [4:0] cmd_m;
  logic [12:0] tag;

  sequencer_issue u_issue (
    .clk(clk), .rst(rst), .scan_en(1'b0), .start(start), .start_ctx(start_ctx), .start_slot(start_slot),
    .start_phase(start_phase), .start_order(start_order), .busy(busy_walker), .phase_end(phase_end),
    .phase_end_ctx(phase_end_ctx), .cmd_valid(walker_valid), .cmd_ctx(cmd_ctx), .cmd_type(cmd_type),
    .cmd_j(cmd_j), .cmd_k(cmd_k), .cmd_m(cmd_m), .cmd_slot(cmd_slot), .tag_valid(tag_valid), .tag(tag)
  );

`ifdef FREE_COMMANDS
  assign cmd_valid = free_command;
`else
  assign cmd_valid = walker_valid;
`endif

  // channel pipeline valid bits and table_first as lane.sv has them; the gate is a clock enable here
  logic [DEPTH:1] valid;
  logic table_first;
  logic busy, clock_enable;

  assign busy = table_first || (|valid);
  assign clock_enable = rst || busy || cmd_valid || other_enable;

  // start in reset, as the core reset synchronizer does
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb if (first) assume (rst);

  initial valid = '0;
  initial table_first = 1'b0;

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      valid <= {valid[DEPTH - 1:1], cmd_valid};
      table_first <= valid[7] && read_first;
      if (rst) begin
        valid <= '0;
        table_first <= 1'b0;
      end
    end
  end

  // Wherever busy decides the gate, the last stage alone already holds it open.
  always_comb begin
    if (!rst && !cmd_valid && !other_enable) begin
      assert (busy == valid[DEPTH]);
    end
  end
endmodule
