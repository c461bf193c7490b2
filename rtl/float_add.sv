// Float21 adder in three stages: order and compare, align and add, normalize and round.
// The smaller operand is shifted right with guard, round and sticky bits, which is
// enough for a correctly rounded sum because a subtraction with more than one bit of
// cancellation only happens when nothing was shifted out.
module float_add (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [20:0] in_a,
  input  logic [20:0] in_b,
  output logic [20:0] out_sum
);

  // stage 1: order the operands by magnitude
  logic [19:0] magnitude_a;
  logic [19:0] magnitude_b;
  logic        swap;
  logic [20:0] larger;
  logic [20:0] smaller;
  logic [7:0]  exponent_gap;
  logic [4:0]  shift_clamped;

  always_comb begin
    magnitude_a = (in_a[19:12] == 8'd0) ? 20'd0 : in_a[19:0];
    magnitude_b = (in_b[19:12] == 8'd0) ? 20'd0 : in_b[19:0];
    swap = magnitude_b > magnitude_a;
    larger = swap ? in_b : in_a;
    smaller = swap ? in_a : in_b;
    exponent_gap = larger[19:12] - smaller[19:12];
    shift_clamped = (exponent_gap > 8'd16) ? 5'd16 : exponent_gap[4:0];
  end

  logic        s1_valid;
  logic        s1_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exponent;
  logic [12:0] s1_big_significand;
  logic [12:0] s1_small_significand;
  logic [4:0]  s1_shift;

  always_ff @(posedge clk) begin
    s1_valid <= in_valid;
    if (in_valid) begin
      s1_sign <= larger[20];
      s1_subtract <= larger[20] ^ smaller[20];
      s1_exponent <= larger[19:12];
      s1_big_significand <= (larger[19:12] == 8'd0) ? 13'd0 : {1'b1, larger[11:0]};
      s1_small_significand <= (smaller[19:12] == 8'd0) ? 13'd0 : {1'b1, smaller[11:0]};
      s1_shift <= shift_clamped;
    end
  end

  // stage 2: align the smaller operand and add
  logic [31:0] shifted;
  logic [15:0] small_aligned;
  logic [16:0] big_extended;
  logic [16:0] raw_sum;

  always_comb begin
    shifted = {s1_small_significand, 19'd0} >> s1_shift;
    small_aligned = {shifted[31:17], shifted[16] | (shifted[15:0] != 16'd0)};
    big_extended = {1'b0, s1_big_significand, 3'b000};
    if (s1_subtract) begin
      raw_sum = big_extended - {1'b0, small_aligned};
    end else begin
      raw_sum = big_extended + {1'b0, small_aligned};
    end
  end

  logic        s2_sign;
  logic [7:0]  s2_exponent;
  logic [16:0] s2_sum;

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_sign <= s1_sign;
      s2_exponent <= s1_exponent;
      s2_sum <= raw_sum;
    end
  end

  logic s2_valid;

  always_ff @(posedge clk) begin
    s2_valid <= s1_valid;
  end

  // stage 3: normalize, round and pack
  logic [4:0]  leading_zeros;
  logic [16:0] normalized;
  logic        round_bit;
  logic        sticky_bit;
  logic        round_up;
  logic [13:0] rounded;
  logic signed [9:0] exponent_out;
  logic [20:0] packed_sum;

  always_comb begin
    leading_zeros = 5'd16;
    for (int i = 0; i <= 16; i++) begin
      if (s2_sum[i]) begin
        leading_zeros = 5'(16 - i);
      end
    end
    normalized = s2_sum << leading_zeros;
    round_bit = normalized[3];
    sticky_bit = normalized[2:0] != 3'd0;
    round_up = round_bit & (sticky_bit | normalized[4]);
    rounded = {1'b0, normalized[16:4]} + {13'd0, round_up};
    exponent_out = $signed({2'b00, s2_exponent}) + 10'sd1 - $signed({5'd0, leading_zeros}) + $signed({9'd0, rounded[13]});
    if (s2_sum == 17'd0) begin
      packed_sum = 21'd0;
    end else if (exponent_out > 10'sd255) begin
      packed_sum = {s2_sign, 8'hFF, 12'hFFF};
    end else if (exponent_out < 10'sd1) begin
      packed_sum = 21'd0;
    end else if (rounded[13]) begin
      packed_sum = {s2_sign, exponent_out[7:0], 12'd0};
    end else begin
      packed_sum = {s2_sign, exponent_out[7:0], rounded[11:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      out_sum <= packed_sum;
    end
  end

endmodule
