// Float21 multiplier in two stages: partial products reduced to three rows, then the last
// carry-save level, sum, normalize and round. The first stage has no carry chain and four
// adder levels, because its operands arrive late through the solver's operand select.
module float_mul
  import arith_pkg::*;
(
  input  logic        clk,
  input  logic        in_valid,
  input  logic [20:0] in_a,
  input  logic [20:0] in_b,
  output logic [20:0] out_product
);

  // carry-save adder of three rows
  function automatic logic [51:0] compress(input logic [25:0] x, input logic [25:0] y, input logic [25:0] z);
    logic [25:0] sum_row;
    logic [25:0] carry_row;
    sum_row = x ^ y ^ z;
    carry_row = {(x[24:0] & y[24:0]) | (x[24:0] & z[24:0]) | (y[24:0] & z[24:0]), 1'b0};
    return {sum_row, carry_row};
  endfunction

  // stage 1: partial products, a Wallace tree down to three rows, and the exponent
  logic [12:0] significand_a;
  logic [12:0] significand_b;
  logic [25:0] rows [13];
  logic [25:0] level1 [9];
  logic [25:0] level2 [6];
  logic [25:0] level3 [4];
  logic [25:0] level4 [3];

  assign significand_a = {1'b1, in_a[11:0]};
  assign significand_b = {1'b1, in_b[11:0]};

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      rows[i] = significand_b[i] ? (26'(significand_a) << i) : 26'd0;
    end

    for (int g = 0; g < 4; g++) begin
      {level1[2 * g], level1[2 * g + 1]} = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    level1[8] = rows[12];

    for (int g = 0; g < 3; g++) begin
      {level2[2 * g], level2[2 * g + 1]} = compress(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end

    for (int g = 0; g < 2; g++) begin
      {level3[2 * g], level3[2 * g + 1]} = compress(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end

    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
  end

  logic              s1_zero;
  logic              s1_sign;
  logic signed [9:0] s1_exponent;
  logic [25:0]       s1_rows [3];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_zero <= (in_a[19:12] == 8'd0) | (in_b[19:12] == 8'd0);
      s1_sign <= in_a[20] ^ in_b[20];
      s1_exponent <= $signed({2'b00, in_a[19:12]}) + $signed({2'b00, in_b[19:12]}) - 10'sd127;
      s1_rows <= level4;
    end
  end

  logic s1_valid;

  always_ff @(posedge clk) begin
    s1_valid <= in_valid;
  end

  // stage 2: last level, sum, normalize, round and pack
  logic [51:0] last_level;
  logic [64:0] product_sum;
  logic [25:0] full_product;
  logic [64:0] high_incremented;
  logic [64:0] low_incremented;
  logic [11:0] low_bit_set;
  logic        round_up_high;
  logic        round_up_low;
  logic signed [10:0] exponent_choice [3];
  logic [2:0]  too_large;
  logic [2:0]  too_small;
  logic [12:0] kept;
  logic [13:0] incremented;
  logic        round_up;
  logic        carry;
  logic [1:0]  exponent_step;
  logic [11:0] fraction;
  logic [20:0] candidate [2];
  logic [20:0] packed_product;

  // Both normalizations are rounded and packed beside each other, and the top bit picks one.
  always_comb begin
    last_level = compress(s1_rows[0], s1_rows[1], s1_rows[2]);
    product_sum = fast_sum(64'(last_level[51:26]), 64'(last_level[25:0]), 1'b0);
    full_product = product_sum[25:0];
    high_incremented = fast_sum(64'(full_product[25:13]), 64'd0, 1'b1);
    low_incremented = fast_sum(64'(full_product[24:12]), 64'd0, 1'b1);

    // The low bits of the sum are all zero exactly when each half sum equals the carry that the
    // bit below would pass on, so the sticky bits come from the rows beside the carry chain.
    low_bit_set = (last_level[37:26] ^ last_level[11:0]) ^ {last_level[36:26] | last_level[10:0], 1'b0};
    round_up_high = full_product[12] & ((low_bit_set != 12'd0) | full_product[13]);
    round_up_low = full_product[11] & ((low_bit_set[10:0] != 11'd0) | full_product[12]);

    // the exponent and its range checks for each carry the sum and the rounding can add
    for (int k = 0; k < 3; k++) begin
      exponent_choice[k] = 11'(s1_exponent) + 11'(k);
      too_large[k] = exponent_choice[k] > 11'sd255;
      too_small[k] = exponent_choice[k] < 11'sd1;
    end

    for (int high = 0; high < 2; high++) begin
      kept = (high == 1) ? full_product[25:13] : full_product[24:12];
      incremented = (high == 1) ? high_incremented[13:0] : low_incremented[13:0];
      round_up = (high == 1) ? round_up_high : round_up_low;
      carry = round_up & incremented[13];
      exponent_step = 2'(high) + {1'b0, carry};
      fraction = round_up ? incremented[11:0] : kept[11:0];
      if (too_large[exponent_step]) begin
        candidate[high] = {s1_sign, 8'hFF, 12'hFFF};
      end else if (too_small[exponent_step]) begin
        candidate[high] = 21'd0;
      end else begin
        candidate[high] = {s1_sign, exponent_choice[exponent_step][7:0], fraction};
      end
    end
    packed_product = s1_zero ? 21'd0 : candidate[full_product[25]];
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      out_product <= packed_product;
    end
  end

endmodule
