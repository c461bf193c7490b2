// Size of an angle step from float21 to 5.11 grid units, rounded half to even and clamped to one grid unit.
// The sign of the step is the sign bit of du.
module angle_step_fixed (
  input  logic [20:0] du,
  output logic [11:0] magnitude
);

  logic [7:0] exponent;
  logic [7:0] shift;
  logic [25:0] shifted;
  logic [11:0] quotient;
  logic guard;
  logic sticky;
  logic round_up;

  // du * 2048 = {1, fraction} * 2^(exponent - 128)
  always_comb begin
    exponent = du[19:12];
    shift = 8'd128 - exponent;
    shifted = {1'b1, du[11:0], 13'd0} >> shift[3:0];
    quotient = shifted[24:13];
    guard = shifted[12];
    sticky = |shifted[11:0];
    round_up = guard & (sticky | quotient[0]);

    if (exponent >= 8'd127) begin
      magnitude = 12'd2048;
    end else if (exponent < 8'd115) begin
      magnitude = 12'd0;
    end else begin
      magnitude = quotient + 12'(round_up);
    end
  end

endmodule
