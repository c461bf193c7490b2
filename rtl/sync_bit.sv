// Two-flop synchronizer for one bit
module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset on either stage, so the chain keeps sampling while its domain is in reset.
  logic stage0;
  logic stage1;

  always_ff @(posedge clk) begin
    stage0 <= d;
    stage1 <= stage0;
  end

  assign q = stage1;

endmodule
