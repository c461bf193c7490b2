// Float21 adder in three stages: order and compare, align and add, normalize and round.
// The smaller operand is shifted right with guard, round and sticky bits, which is
// enough for a correctly rounded sum because a subtraction with more than one bit of
// cancellation only happens when nothing was shifted out.
module float_add
  import arith_pkg::*;
(
  input  logic        clk,
  input  logic        in_valid,
  input  logic [20:0] in_a,
  input  logic [20:0] in_b,
  output logic [20:0] out_sum
);

  // stage 1: order the operands by magnitude
  logic [12:0] significand_a;
  logic [12:0] significand_b;
  logic [64:0] difference;
  logic [64:0] gap_ab;
  logic [64:0] gap_ba;
  logic [4:0]  shift_ab;
  logic [4:0]  shift_ba;
  logic        swap;

  // We compare the raw fields without masking zeros: an operand with a zero exponent is
  // ordered below every other one, and two such operands give a zero sum either way.
  always_comb begin
    significand_a = (in_a[19:12] == 8'd0) ? 13'd0 : {1'b1, in_a[11:0]};
    significand_b = (in_b[19:12] == 8'd0) ? 13'd0 : {1'b1, in_b[11:0]};
    difference = fast_sum(64'(in_a[19:0]), 64'({~in_b[19:0]}), 1'b1);
    swap = ~difference[20];
    gap_ab = fast_sum(64'(in_a[19:12]), 64'({~in_b[19:12]}), 1'b1);
    gap_ba = fast_sum(64'(in_b[19:12]), 64'({~in_a[19:12]}), 1'b1);
    shift_ab = (gap_ab[7:0] > 8'd16) ? 5'd16 : gap_ab[4:0];
    shift_ba = (gap_ba[7:0] > 8'd16) ? 5'd16 : gap_ba[4:0];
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
      s1_sign <= swap ? in_b[20] : in_a[20];
      s1_subtract <= in_a[20] ^ in_b[20];
      s1_exponent <= swap ? in_b[19:12] : in_a[19:12];
      s1_big_significand <= swap ? significand_b : significand_a;
      s1_small_significand <= swap ? significand_a : significand_b;
      s1_shift <= swap ? shift_ba : shift_ab;
    end
  end

  // stage 2: align the smaller operand and add
  logic [31:0] shifted;
  logic [12:0] lost_mask;
  logic        lost;
  logic [15:0] small_aligned;
  logic [16:0] big_extended;
  logic [16:0] addend;
  logic [64:0] raw_total;
  logic [16:0] raw_sum;

  // The sticky bit comes from a mask of the bits that the shift drops, in parallel with the shift.
  always_comb begin
    shifted = {s1_small_significand, 19'd0} >> s1_shift;
    for (int i = 0; i < 13; i++) begin
      lost_mask[i] = 5'(i + 3) <= s1_shift;
    end
    lost = (s1_small_significand & lost_mask) != 13'd0;
    small_aligned = {shifted[31:17], lost};
    big_extended = {1'b0, s1_big_significand, 3'b000};
    addend = s1_subtract ? ~{1'b0, small_aligned} : {1'b0, small_aligned};
    raw_total = fast_sum(64'(big_extended), 64'(addend), s1_subtract);
    raw_sum = raw_total[16:0];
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
  logic [5:0]  leading;
  logic [4:0]  leading_zeros;
  logic [16:0] normalized;
  logic        round_bit;
  logic        sticky_bit;
  logic        round_up;
  logic [64:0] rounded_sum;
  logic [13:0] rounded;
  logic signed [9:0] exponent_out;
  logic [20:0] packed_sum;

  always_comb begin
    leading = count_leading_zeros({s2_sum, 47'd0});
    leading_zeros = (s2_sum == 17'd0) ? 5'd16 : leading[4:0];
    normalized = s2_sum << leading_zeros;
    round_bit = normalized[3];
    sticky_bit = normalized[2:0] != 3'd0;
    round_up = round_bit & (sticky_bit | normalized[4]);
    rounded_sum = fast_sum(64'(normalized[16:4]), 64'd0, round_up);
    rounded = rounded_sum[13:0];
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
