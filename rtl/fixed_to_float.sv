// Signed 43-bit sum times 2^-scale to float21 in three stages: magnitude, normalize, round.
module fixed_to_float (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [42:0] in_value,
  input  logic [4:0]  in_scale,
  output logic [20:0] out_float
);

  // stage 1: sign and magnitude
  logic        s1_valid;
  logic        s1_sign;
  logic [42:0] s1_magnitude;
  logic [4:0]  s1_scale;

  always_ff @(posedge clk) begin
    s1_valid <= in_valid;
    if (in_valid) begin
      s1_sign <= in_value[42];
      s1_magnitude <= in_value[42] ? (43'd0 - in_value) : in_value;
      s1_scale <= in_scale;
    end
  end

  // stage 2: normalize
  logic [5:0]  leading_zeros;
  logic [42:0] normalized;

  always_comb begin
    leading_zeros = 6'd42;
    for (int i = 0; i <= 42; i++) begin
      if (s1_magnitude[i]) begin
        leading_zeros = 6'(42 - i);
      end
    end
    normalized = s1_magnitude << leading_zeros;
  end

  logic        s2_valid;
  logic        s2_sign;
  logic        s2_zero;
  logic [12:0] s2_kept;
  logic        s2_round;
  logic        s2_sticky;
  logic [8:0]  s2_exponent;

  always_ff @(posedge clk) begin
    s2_valid <= s1_valid;
    if (s1_valid) begin
      s2_sign <= s1_sign;
      s2_zero <= s1_magnitude == 43'd0;
      s2_kept <= normalized[42:30];
      s2_round <= normalized[29];
      s2_sticky <= normalized[28:0] != 29'd0;
      s2_exponent <= 9'd169 - {3'd0, leading_zeros} - {4'd0, s1_scale};
    end
  end

  // stage 3: round and pack
  logic        round_up;
  logic [13:0] rounded;
  logic [8:0]  exponent_out;

  always_comb begin
    round_up = s2_round & (s2_sticky | s2_kept[0]);
    rounded = {1'b0, s2_kept} + {13'd0, round_up};
    exponent_out = s2_exponent + {8'd0, rounded[13]};
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      if (s2_zero) begin
        out_float <= 21'd0;
      end else if (rounded[13]) begin
        out_float <= {s2_sign, exponent_out[7:0], 12'd0};
      end else begin
        out_float <= {s2_sign, exponent_out[7:0], rounded[11:0]};
      end
    end
  end

endmodule
