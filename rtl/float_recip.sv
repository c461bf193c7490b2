// Correctly rounded float21 reciprocal by restoring digit recurrence, two quotient bits
// per cycle. For a significand m above one, 2/m lies between one and two, so we develop
// the fifteen bits of 2^27 / M (M the 13-bit significand) and round on the last two
// bits and the remainder. A significand of exactly one and a zero operand bypass the recurrence.
module float_recip
  import arith_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [20:0] in_a,
  output logic        busy,
  output logic        out_valid,
  output logic [20:0] out_reciprocal
);

  localparam int STEPS = 7;

  logic        sign;
  logic [7:0]  exponent;
  logic        special;
  logic [20:0] special_result;
  logic [12:0] divisor;
  logic [13:0] remainder;
  logic [14:0] quotient;
  logic [2:0]  step;
  logic        running;
  logic        finishing;

  // exact cases: zero and powers of two
  logic [8:0]  power_exponent;
  logic [20:0] power_result;

  always_comb begin
    power_exponent = 9'd254 - {1'b0, in_a[19:12]};
    if (in_a[19:12] == 8'd0) begin
      power_result = {1'b0, 8'hFF, 12'hFFF};
    end else if (power_exponent[8] || power_exponent == 9'd0) begin
      power_result = 21'd0;
    end else begin
      power_result = {in_a[20], power_exponent[7:0], 12'd0};
    end
  end

  // two restoring steps, the second one worked out for both outcomes of the first
  logic [16:0] twice;
  logic [16:0] four_times;
  logic [64:0] trial_first;
  logic [64:0] trial_taken;
  logic [64:0] trial_skipped;
  logic [16:0] triple_sum;
  logic [16:0] triple_carry;
  logic        bit_first;
  logic        bit_second;
  logic [13:0] remainder_second;

  always_comb begin
    twice = {2'b00, remainder, 1'b0};
    four_times = {1'b0, remainder, 2'b00};
    trial_first = fast_sum(64'(twice), 64'({4'b1111, ~divisor}), 1'b1);
    trial_skipped = fast_sum(64'(four_times), 64'({4'b1111, ~divisor}), 1'b1);
    // 4r - 3M as 4r + ~M + ~2M + 2, with one of the two ones in the free carry bit
    triple_sum = four_times ^ {4'b1111, ~divisor} ^ {3'b111, ~divisor, 1'b1};
    triple_carry = {(four_times[15:0] & {3'b111, ~divisor}) | (four_times[15:0] & {2'b11, ~divisor, 1'b1})
                    | ({3'b111, ~divisor} & {2'b11, ~divisor, 1'b1}), 1'b1};
    trial_taken = fast_sum(64'(triple_sum), 64'(triple_carry), 1'b1);
    bit_first = !trial_first[16];
    if (bit_first) begin
      bit_second = !trial_taken[16];
      remainder_second = bit_second ? trial_taken[13:0] : {trial_first[12:0], 1'b0};
    end else begin
      bit_second = !trial_skipped[16];
      remainder_second = bit_second ? trial_skipped[13:0] : {remainder[11:0], 2'b00};
    end
  end

  // first remainder 4096 - F
  logic [64:0] first_remainder;

  assign first_remainder = fast_sum(64'({2'b00, ~in_a[11:0]}), 64'd0, 1'b1);

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      finishing <= 1'b0;
      step <= 3'd0;
    end else begin
      finishing <= 1'b0;
      if (in_valid) begin
        running <= 1'b1;
        step <= 3'd0;
      end else if (running) begin
        step <= step + 3'd1;
        if (step == 3'(STEPS - 1)) begin
          running <= 1'b0;
          finishing <= 1'b1;
        end
      end
    end
  end

  assign busy = running | finishing;

  // datapath
  always_ff @(posedge clk) begin
    if (in_valid) begin
      sign <= in_a[20];
      exponent <= in_a[19:12];
      special <= (in_a[19:12] == 8'd0) | (in_a[11:0] == 12'd0);
      special_result <= power_result;
      divisor <= {1'b1, in_a[11:0]};
      remainder <= first_remainder[13:0];
      quotient <= 15'd1;
    end else if (running) begin
      remainder <= remainder_second;
      quotient <= {quotient[12:0], bit_first, bit_second};
    end
  end

  // round and pack
  logic        round_up;
  logic [13:0] rounded;
  logic [8:0]  result_exponent;
  logic [20:0] packed_result;

  always_comb begin
    round_up = quotient[1] & (quotient[0] | (remainder != 14'd0) | quotient[2]);
    rounded = {1'b0, quotient[14:2]} + {13'd0, round_up};
    result_exponent = 9'd253 - {1'b0, exponent} + {8'd0, rounded[13]};
    if (special) begin
      packed_result = special_result;
    end else if (result_exponent[8] || result_exponent == 9'd0) begin
      packed_result = 21'd0;
    end else if (rounded[13]) begin
      packed_result = {sign, result_exponent[7:0], 12'd0};
    end else begin
      packed_result = {sign, result_exponent[7:0], rounded[11:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= finishing;
    end
  end

  always_ff @(posedge clk) begin
    if (finishing) begin
      out_reciprocal <= packed_result;
    end
  end

endmodule
