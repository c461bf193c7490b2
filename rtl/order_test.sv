// Residual-ratio order test and result packets for both detection contexts.
// Each order's amplitudes are held as a candidate when its last evaluation ends. When its
// residual arrives, the order replaces the kept one if nothing is kept yet or if R_K < rho * R_kept.
// Flagged orders send no residual, so testing simply goes on with the next order.
// At detect_done the five result beats are offered to the formatter, in the order of detect_done.
module order_test (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [20:0] cfg_rho,

  input  logic        ctx_start,
  input  logic        ctx_start_ctx,
  input  logic        order_start,
  input  logic        order_start_ctx,
  input  logic [1:0]  order_start_k,

  input  logic        resid_valid,
  input  logic        resid_ctx,
  input  logic [20:0] resid_value,

  input  logic        amp_out_valid,
  input  logic        amp_out_ctx,
  input  logic        amp_out_flagged,
  input  logic [20:0] amp_out_s0re,
  input  logic [20:0] amp_out_s0im,
  input  logic [20:0] amp_out_s1re,
  input  logic [20:0] amp_out_s1im,
  input  logic [20:0] amp_out_s2re,
  input  logic [20:0] amp_out_s2im,

  input  logic [15:0] u_ctx0_0,
  input  logic [15:0] u_ctx0_1,
  input  logic [15:0] u_ctx0_2,
  input  logic [15:0] u_ctx1_0,
  input  logic [15:0] u_ctx1_1,
  input  logic [15:0] u_ctx1_2,

  input  logic        detect_done,
  input  logic        detect_done_ctx,
  input  logic        detect_done_malformed,
  input  logic [11:0] detect_done_range,
  input  logic [11:0] detect_done_doppler,
  input  logic [1:0]  detect_done_bins,
  input  logic [8:0]  detect_done_iterations,
  input  logic [2:0]  detect_done_flags,

  output logic        resid_done,
  output logic        resid_done_ctx,

  output logic        res_valid,
  output logic        res_ctx,
  output logic [63:0] res_beat0,
  output logic [63:0] res_beat1,
  output logic [63:0] res_beat2,
  output logic [63:0] res_beat3,
  output logic [63:0] res_beat4,
  input  logic        res_ready
);

  // target fields of a result beat: {amplitude imag, amplitude real, u}
  typedef logic [57:0] target_t;
  typedef logic [41:0] amplitude_t;

  logic [1:0] order [2];
  logic [20:0] residual [2][3];
  logic [1:0] kept [2];
  logic [1:0] decide_order;
  amplitude_t [1:0][2:0] candidate;
  target_t [1:0][2:0] kept_target_n;

  // order bookkeeping
  always_ff @(posedge clk) begin
    if (rst) begin
      order[0] <= 2'd1;
      order[1] <= 2'd1;
    end else begin
      if (ctx_start) begin
        order[ctx_start_ctx] <= 2'd1;
      end
      if (order_start) begin
        order[order_start_ctx] <= order_start_k;
      end
    end
  end

  // Candidate amplitudes at the end of each evaluation. The low 12 bits of each word have a gate of their
  // own, so that a later change can write them alone.
  amplitude_t amplitude_in [3];

  assign amplitude_in[0] = {amp_out_s0im, amp_out_s0re};
  assign amplitude_in[1] = {amp_out_s1im, amp_out_s1re};
  assign amplitude_in[2] = {amp_out_s2im, amp_out_s2re};

  for (genvar c = 0; c < 2; c++) begin : g_candidate
    logic high_clk;

    clock_gate u_high_gate (
      .clk        (clk),
      .enable     (amp_out_valid & ~amp_out_flagged & (amp_out_ctx == 1'(c))),
      .test_enable(scan_en),
      .gated_clk  (high_clk)
    );

    always_ff @(posedge high_clk) begin
      for (int t = 0; t < 3; t++) begin
        candidate[c][t][41:12] <= amplitude_in[t][41:12];
      end
    end

    for (genvar t = 0; t < 3; t++) begin : g_target
      logic low_clk;

      clock_gate u_low_gate (
        .clk        (clk),
        .enable     (amp_out_valid & ~amp_out_flagged & (amp_out_ctx == 1'(c))),
        .test_enable(scan_en),
        .gated_clk  (low_clk)
      );

      always_ff @(posedge low_clk) begin
        candidate[c][t][11:0] <= amplitude_in[t][11:0];
      end
    end
  end

  // The angles of a context do not change between its evaluation and its residual, so they are
  // taken from the angle update when the order is kept.
  logic [15:0] current_u [2][3];

  assign current_u[0][0] = u_ctx0_0;
  assign current_u[0][1] = u_ctx0_1;
  assign current_u[0][2] = u_ctx0_2;
  assign current_u[1][0] = u_ctx1_0;
  assign current_u[1][1] = u_ctx1_1;
  assign current_u[1][2] = u_ctx1_2;

  // float21 compare by value; any exponent of zero is zero
  function automatic logic float_less(input logic [20:0] a, input logic [20:0] b);
    logic zero_a;
    logic zero_b;
    logic negative_a;
    logic negative_b;
    zero_a = a[19:12] == 8'd0;
    zero_b = b[19:12] == 8'd0;
    negative_a = a[20] && !zero_a;
    negative_b = b[20] && !zero_b;
    if (negative_a != negative_b) begin
      float_less = negative_a;
    end else if (negative_a) begin
      float_less = a[19:0] > b[19:0];
    end else if (zero_a) begin
      float_less = !zero_b;
    end else begin
      float_less = !zero_b && a[19:0] < b[19:0];
    end
  endfunction

  // The limit rho * R_kept of each context is formed when an order is kept, so that a new residual
  // needs only the compare. Rho is written only while both contexts are idle, so the limit stays current.
  logic test_valid;
  logic test_ctx;
  logic [20:0] test_residual;
  logic [1:0][20:0] limit;
  logic accept;

  // The stages of the limit product load only behind a valid entry.
  logic pipeline_clk;
  logic product_valid;
  logic low_valid;

  clock_gate u_pipeline_gate (
    .clk        (clk),
    .enable     (resid_valid | test_valid | product_valid | low_valid),
    .test_enable(scan_en),
    .gated_clk  (pipeline_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= resid_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    test_ctx <= resid_ctx;
    test_residual <= resid_value;
  end

  assign decide_order = order[test_ctx];
  assign accept = kept[test_ctx] == 2'd0 || float_less(test_residual, limit[test_ctx]);

  always_ff @(posedge clk) begin
    if (rst) begin
      kept[0] <= 2'd0;
      kept[1] <= 2'd0;
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < 3; k++) begin
          residual[c][k] <= 21'd0;
        end
      end
    end else begin
      if (test_valid) begin
        residual[test_ctx][decide_order - 2'd1] <= test_residual;
        if (accept) begin
          kept[test_ctx] <= decide_order;
        end
      end
      if (ctx_start) begin
        kept[ctx_start_ctx] <= 2'd0;
        for (int k = 0; k < 3; k++) begin
          residual[ctx_start_ctx][k] <= 21'd0;
        end
      end
    end
  end

  // Limit product, stage 1: the 13 rows of the significand product reduced to two by carry-save adders,
  // and the exponent sum. Every residual goes through, so that resid_done keeps one latency, and only a
  // kept one writes its limit. The limit is written one cycle after resid_done.
  function automatic logic [51:0] carry_save(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    carry_save = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [51:0] significand_product(input logic [12:0] a, input logic [12:0] b);
    logic [25:0] rows [13];
    logic [25:0] level1 [9];
    logic [25:0] level2 [6];
    logic [25:0] level3 [4];
    logic [25:0] level4 [3];
    for (int j = 0; j < 13; j++) begin
      rows[j] = b[j] ? 26'(a) << j : 26'd0;
    end
    for (int g = 0; g < 4; g++) begin
      {level1[2*g+1], level1[2*g]} = carry_save(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[8] = rows[12];
    for (int g = 0; g < 3; g++) begin
      {level2[2*g+1], level2[2*g]} = carry_save(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      {level3[2*g+1], level3[2*g]} = carry_save(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    {level4[1], level4[0]} = carry_save(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    significand_product = carry_save(level4[0], level4[1], level4[2]);
  endfunction

  // rho comes from the configuration registers across the block, so a local copy starts the product
  // The copy of rho is held as its complement, taken from the inverted outputs of the register it copies.
  logic [20:0] rho;
  logic [20:0] rho_n;

  assign rho = ~rho_n;

  always_ff @(posedge pipeline_clk) begin
    rho_n <= ~cfg_rho;
  end

  logic product_accept;
  logic product_ctx;
  logic product_zero;
  logic product_sign;
  logic [8:0] product_exponent_sum;
  logic [25:0] product_sum;
  logic [25:0] product_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= test_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    product_accept <= accept;
    product_ctx <= test_ctx;
    product_zero <= rho[19:12] == 8'd0 || test_residual[19:12] == 8'd0;
    product_sign <= rho[20] ^ test_residual[20];
    product_exponent_sum <= {1'b0, rho[19:12]} + {1'b0, test_residual[19:12]};
    {product_carry, product_sum} <= significand_product({1'b1, rho[11:0]}, {1'b1, test_residual[11:0]});
  end

  // stages 2 and 3: the significand product, low half first
  logic low_accept;
  logic low_ctx;
  logic low_zero;
  logic low_sign;
  logic [8:0] low_exponent_sum;
  logic [13:0] low_product;
  logic [12:0] high_sum;
  logic [12:0] high_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= product_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    low_accept <= product_accept;
    low_ctx <= product_ctx;
    low_zero <= product_zero;
    low_sign <= product_sign;
    low_exponent_sum <= product_exponent_sum;
    low_product <= {1'b0, product_sum[12:0]} + {1'b0, product_carry[12:0]};
    high_sum <= product_sum[25:13];
    high_carry <= product_carry[25:13];
  end

  logic sum_valid;
  logic sum_accept;
  logic sum_ctx;
  logic sum_zero;
  logic sum_sign;
  logic [8:0] sum_exponent_sum;
  logic [25:0] full_product;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= low_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    sum_accept <= low_accept;
    sum_ctx <= low_ctx;
    sum_zero <= low_zero;
    sum_sign <= low_sign;
    sum_exponent_sum <= low_exponent_sum;
    full_product <= {high_sum + high_carry + {12'd0, low_product[13]}, low_product[12:0]};
  end

  // stage 4: normalize, round half to even and pack
  logic [12:0] kept_bits;
  logic round_bit;
  logic sticky_bit;
  logic round_up;
  logic [13:0] rounded;
  logic signed [10:0] exponent_out;
  logic [20:0] packed_product;

  always_comb begin
    if (full_product[25]) begin
      kept_bits = full_product[25:13];
      round_bit = full_product[12];
      sticky_bit = full_product[11:0] != 12'd0;
    end else begin
      kept_bits = full_product[24:12];
      round_bit = full_product[11];
      sticky_bit = full_product[10:0] != 11'd0;
    end
    round_up = round_bit & (sticky_bit | kept_bits[0]);
    rounded = {1'b0, kept_bits} + {13'd0, round_up};
    exponent_out = $signed({2'b00, sum_exponent_sum}) - 11'sd127 + $signed({10'd0, full_product[25]})
                 + $signed({10'd0, rounded[13]});
    if (sum_zero) begin
      packed_product = 21'd0;
    end else if (exponent_out > 11'sd255) begin
      packed_product = {sum_sign, 8'hFF, 12'hFFF};
    end else if (exponent_out < 11'sd1) begin
      packed_product = 21'd0;
    end else if (rounded[13]) begin
      packed_product = {sum_sign, exponent_out[7:0], 12'd0};
    end else begin
      packed_product = {sum_sign, exponent_out[7:0], rounded[11:0]};
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_limit
    logic limit_clk;

    clock_gate u_limit_gate (
      .clk        (clk),
      .enable     (sum_valid & sum_accept & (sum_ctx == 1'(c))),
      .test_enable(scan_en),
      .gated_clk  (limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      limit[c] <= packed_product;
    end
  end

  // The next residual of a context comes an order later, long after its limit is written.
  always_ff @(posedge clk) begin
    assert (rst || !(test_valid && ((product_valid && product_ctx == test_ctx) || (low_valid && low_ctx == test_ctx)
                               || (sum_valid && sum_ctx == test_ctx))))
    else $error("order_test: residual arrived before the limit of its context was formed");
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resid_done <= 1'b0;
      resid_done_ctx <= 1'b0;
    end else begin
      resid_done <= low_valid;
      resid_done_ctx <= low_ctx;
    end
  end

  // The kept words hold their complement, which the candidate and angle flip-flops give without an inverter.
  for (genvar c = 0; c < 2; c++) begin : g_kept
    logic kept_clk;

    clock_gate u_kept_gate (
      .clk        (clk),
      .enable     (test_valid & accept & (test_ctx == 1'(c))),
      .test_enable(scan_en),
      .gated_clk  (kept_clk)
    );

    always_ff @(posedge kept_clk) begin
      for (int t = 0; t < 3; t++) begin
        kept_target_n[c][t] <= ~{candidate[c][t], current_u[c][t]};
      end
    end
  end

  // detection fields at detect_done
  logic [1:0] malformed;
  logic [1:0][11:0] range_bin;
  logic [1:0][11:0] doppler_bin;
  logic [1:0][1:0] bin_count;
  logic [1:0][8:0] iterations;
  logic [1:0][2:0] flags;

  for (genvar c = 0; c < 2; c++) begin : g_detection
    logic detection_clk;

    clock_gate u_detection_gate (
      .clk        (clk),
      .enable     (detect_done & (detect_done_ctx == 1'(c))),
      .test_enable(scan_en),
      .gated_clk  (detection_clk)
    );

    always_ff @(posedge detection_clk) begin
      malformed[c] <= detect_done_malformed;
      range_bin[c] <= detect_done_range;
      doppler_bin[c] <= detect_done_doppler;
      bin_count[c] <= detect_done_bins;
      iterations[c] <= detect_done_iterations;
      flags[c] <= detect_done_flags;
    end
  end

  // finished results, oldest first
  logic [1:0] waiting;
  logic older;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 2'b00;
      older <= 1'b0;
    end else begin
      if (res_valid && res_ready) begin
        waiting[res_ctx] <= 1'b0;
      end
      if (detect_done) begin
        waiting[detect_done_ctx] <= 1'b1;
        older <= waiting[!detect_done_ctx] ? !detect_done_ctx : detect_done_ctx;
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (rst || !(detect_done && waiting[detect_done_ctx]))
    else $error("order_test: detection finished in a context whose result has not left");
  end

  assign res_valid = waiting != 2'b00;
  assign res_ctx = waiting == 2'b11 ? older : waiting[1];

  // result beats of the offered context
  logic [2:0] valid_orders;
  logic [63:0] target_beat [3];

  always_comb begin
    valid_orders = malformed[res_ctx] ? 3'b000 : ~flags[res_ctx];

    res_beat0 = 64'd0;
    res_beat0[63:56] = aoa_pkg::PACKET_RESULT;
    res_beat0[55:44] = range_bin[res_ctx];
    res_beat0[43:32] = doppler_bin[res_ctx];
    res_beat0[29] = malformed[res_ctx];
    res_beat0[25:24] = bin_count[res_ctx];
    if (!malformed[res_ctx]) begin
      res_beat0[31:30] = kept[res_ctx];
      res_beat0[28:26] = flags[res_ctx];
      res_beat0[20:12] = iterations[res_ctx];
    end

    res_beat1 = 64'd0;
    res_beat1[20:0] = valid_orders[0] ? residual[res_ctx][0] : 21'd0;
    res_beat1[41:21] = valid_orders[1] ? residual[res_ctx][1] : 21'd0;
    res_beat1[62:42] = valid_orders[2] ? residual[res_ctx][2] : 21'd0;

    for (int t = 0; t < 3; t++) begin
      target_beat[t] = 64'd0;
      if (!malformed[res_ctx] && kept[res_ctx] > 2'(t)) begin
        target_beat[t][57:0] = ~kept_target_n[res_ctx][t];
      end
    end
    res_beat2 = target_beat[0];
    res_beat3 = target_beat[1];
    res_beat4 = target_beat[2];
  end

endmodule
