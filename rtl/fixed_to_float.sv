// Signed 43-bit sum times 2^-scale to float21 in three stages: magnitude, normalize, round.
module fixed_to_float
  import arith_pkg::*;
(
  input  logic        clk,
  input  logic        in_valid,
  input  logic [42:0] in_value,
  input  logic [4:0]  in_scale,
  output logic [20:0] out_float
);

  // stage 1: sign and magnitude
  logic [64:0] negated;

  assign negated = fast_sum(64'({~in_value}), 64'd0, 1'b1);

  logic        s1_valid;
  logic        s1_sign;
  logic [42:0] s1_magnitude;
  logic [8:0]  s1_bias;

  always_ff @(posedge clk) begin
    s1_valid <= in_valid;
    if (in_valid) begin
      s1_sign <= in_value[42];
      s1_magnitude <= in_value[42] ? negated[42:0] : in_value;
      s1_bias <= 9'd169 - {4'd0, in_scale};
    end
  end

  // stage 2: normalize
  logic [5:0]  leading_zeros;
  logic [42:0] normalized;
  logic [42:0] any_above;
  logic        sticky;
  logic [64:0] biased;

  // A one below the magnitude stops the count at 43, which only a zero reaches.
  // A bit is sticky when another one stands 14 or more places above it, which needs no shift.
  always_comb begin
    leading_zeros = count_leading_zeros({s1_magnitude, 1'b1, 20'd0});
    normalized = s1_magnitude << leading_zeros;
    any_above = s1_magnitude;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 43; i++) begin
        if (i + (1 << level) < 43) begin
          any_above[i] = any_above[i] | any_above[i + (1 << level)];
        end
      end
    end
    sticky = (s1_magnitude[28:0] & any_above[42:14]) != 29'd0;
    biased = fast_sum(64'(s1_bias), 64'({3'b111, ~leading_zeros}), 1'b1);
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
      s2_sticky <= sticky;
      s2_exponent <= biased[8:0];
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
