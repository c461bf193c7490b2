// Reset synchronizer: active-low input of any timing, active-high synchronous output
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  // Simulation starts in reset, so checks gated by the reset see no random state before the first edges.
  // Synthesis ignores these initial values.
  logic stage0 = 1'b0;
  logic stage1 = 1'b0;
  logic rst_q = 1'b1;

  always_ff @(posedge clk) begin
    stage0 <= rst_n_in;
    stage1 <= stage0;
  end

  // Output register drives the domain's reset tree, so the second stage feeds nothing else.
  always_ff @(posedge clk) begin
    rst_q <= ~stage1;
  end

  assign rst_out = rst_q;

endmodule
