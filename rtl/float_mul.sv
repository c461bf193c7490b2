// Float21 multiplier in two stages: partial products, then sum, normalize and round.
module float_mul (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [20:0] in_a,
  input  logic [20:0] in_b,
  output logic [20:0] out_product
);

  // stage 1: three partial products and the exponent sum
  logic [12:0] significand_a;
  logic [12:0] significand_b;

  assign significand_a = {1'b1, in_a[11:0]};
  assign significand_b = {1'b1, in_b[11:0]};

  logic        s1_zero;
  logic        s1_sign;
  logic [8:0]  s1_exponent_sum;
  logic [17:0] s1_part_low;
  logic [16:0] s1_part_mid;
  logic [16:0] s1_part_high;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_zero <= (in_a[19:12] == 8'd0) | (in_b[19:12] == 8'd0);
      s1_sign <= in_a[20] ^ in_b[20];
      s1_exponent_sum <= {1'b0, in_a[19:12]} + {1'b0, in_b[19:12]};
      s1_part_low <= significand_a * significand_b[4:0];
      s1_part_mid <= significand_a * significand_b[8:5];
      s1_part_high <= significand_a * significand_b[12:9];
    end
  end

  logic s1_valid;

  always_ff @(posedge clk) begin
    s1_valid <= in_valid;
  end

  // stage 2: sum, normalize, round and pack
  logic [25:0] full_product;
  logic [12:0] kept;
  logic        round_bit;
  logic        sticky_bit;
  logic        round_up;
  logic [13:0] rounded;
  logic signed [10:0] exponent_out;
  logic [20:0] packed_product;

  always_comb begin
    full_product = {8'd0, s1_part_low} + {4'd0, s1_part_mid, 5'd0} + {s1_part_high, 9'd0};
    if (full_product[25]) begin
      kept = full_product[25:13];
      round_bit = full_product[12];
      sticky_bit = full_product[11:0] != 12'd0;
    end else begin
      kept = full_product[24:12];
      round_bit = full_product[11];
      sticky_bit = full_product[10:0] != 11'd0;
    end
    round_up = round_bit & (sticky_bit | kept[0]);
    rounded = {1'b0, kept} + {13'd0, round_up};
    exponent_out = $signed({2'b00, s1_exponent_sum}) - 11'sd127 + $signed({10'd0, full_product[25]}) + $signed({10'd0, rounded[13]});
    if (s1_zero) begin
      packed_product = 21'd0;
    end else if (exponent_out > 11'sd255) begin
      packed_product = {s1_sign, 8'hFF, 12'hFFF};
    end else if (exponent_out < 11'sd1) begin
      packed_product = 21'd0;
    end else if (rounded[13]) begin
      packed_product = {s1_sign, exponent_out[7:0], 12'd0};
    end else begin
      packed_product = {s1_sign, exponent_out[7:0], rounded[11:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      out_product <= packed_product;
    end
  end

endmodule
