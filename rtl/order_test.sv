// Residual-ratio order test and result packets for both detection contexts.
// Each order's amplitudes and angles are held as a candidate when its last evaluation ends. When its
// residual arrives, the order replaces the kept one if nothing is kept yet or if R_K < rho * R_kept.
// Flagged orders send no residual, so testing simply goes on with the next order.
// At detect_done the five result beats are offered to the formatter, in the order of detect_done.
module order_test (
  input  logic        clk,
  input  logic        rst,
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

  localparam int PRODUCT_LATENCY = 2;

  // target fields of a result beat: {amplitude imag, amplitude real, u}
  typedef logic [57:0] target_t;

  logic [1:0] order [2];
  logic [20:0] residual [2][3];
  logic [1:0] kept [2];
  target_t candidate [2][3];
  target_t kept_target [2][3];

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

  // candidate at the end of each evaluation
  logic [15:0] current_u [3];

  always_comb begin
    if (amp_out_ctx) begin
      current_u[0] = u_ctx1_0;
      current_u[1] = u_ctx1_1;
      current_u[2] = u_ctx1_2;
    end else begin
      current_u[0] = u_ctx0_0;
      current_u[1] = u_ctx0_1;
      current_u[2] = u_ctx0_2;
    end
  end

  always_ff @(posedge clk) begin
    if (amp_out_valid && !amp_out_flagged) begin
      candidate[amp_out_ctx][0] <= {amp_out_s0im, amp_out_s0re, current_u[0]};
      candidate[amp_out_ctx][1] <= {amp_out_s1im, amp_out_s1re, current_u[1]};
      candidate[amp_out_ctx][2] <= {amp_out_s2im, amp_out_s2re, current_u[2]};
    end
  end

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

  // residual pipeline: rho * R_kept, then the compare
  logic [PRODUCT_LATENCY:0] test_valid;
  logic test_ctx [PRODUCT_LATENCY+1];
  logic [20:0] test_residual [PRODUCT_LATENCY+1];
  logic [20:0] kept_residual;
  logic [20:0] limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      test_valid <= '0;
    end else begin
      test_valid <= {test_valid[PRODUCT_LATENCY-1:0], resid_valid};
    end
  end

  always_ff @(posedge clk) begin
    test_ctx[0] <= resid_ctx;
    test_residual[0] <= resid_value;
    for (int s = 1; s <= PRODUCT_LATENCY; s++) begin
      test_ctx[s] <= test_ctx[s-1];
      test_residual[s] <= test_residual[s-1];
    end
  end

  always_comb begin
    if (kept[test_ctx[0]] == 2'd0) begin
      kept_residual = 21'd0;
    end else begin
      kept_residual = residual[test_ctx[0]][kept[test_ctx[0]] - 2'd1];
    end
  end

  float_mul u_limit (
    .clk(clk),
    .in_valid(test_valid[0]),
    .in_a(cfg_rho),
    .in_b(kept_residual),
    .out_product(limit)
  );

  logic decide_ctx;
  logic [20:0] decide_residual;
  logic [1:0] decide_order;
  logic accept;

  assign decide_ctx = test_ctx[PRODUCT_LATENCY];
  assign decide_residual = test_residual[PRODUCT_LATENCY];
  assign decide_order = order[decide_ctx];
  assign accept = kept[decide_ctx] == 2'd0 || float_less(decide_residual, limit);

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
      if (test_valid[PRODUCT_LATENCY]) begin
        residual[decide_ctx][decide_order - 2'd1] <= decide_residual;
        if (accept) begin
          kept[decide_ctx] <= decide_order;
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

  always_ff @(posedge clk) begin
    if (test_valid[PRODUCT_LATENCY] && accept) begin
      for (int t = 0; t < 3; t++) begin
        kept_target[decide_ctx][t] <= candidate[decide_ctx][t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resid_done <= 1'b0;
      resid_done_ctx <= 1'b0;
    end else begin
      resid_done <= test_valid[PRODUCT_LATENCY];
      resid_done_ctx <= decide_ctx;
    end
  end

  // detection fields at detect_done
  logic malformed [2];
  logic [11:0] range_bin [2];
  logic [11:0] doppler_bin [2];
  logic [1:0] bin_count [2];
  logic [8:0] iterations [2];
  logic [2:0] flags [2];

  always_ff @(posedge clk) begin
    if (detect_done) begin
      malformed[detect_done_ctx] <= detect_done_malformed;
      range_bin[detect_done_ctx] <= detect_done_range;
      doppler_bin[detect_done_ctx] <= detect_done_doppler;
      bin_count[detect_done_ctx] <= detect_done_bins;
      iterations[detect_done_ctx] <= detect_done_iterations;
      flags[detect_done_ctx] <= detect_done_flags;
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
    if (!rst && detect_done && waiting[detect_done_ctx]) begin
      $error("order_test: detection finished in a context whose result has not left");
    end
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
        target_beat[t][57:0] = kept_target[res_ctx][t];
      end
    end
    res_beat2 = target_beat[0];
    res_beat3 = target_beat[1];
    res_beat4 = target_beat[2];
  end

endmodule
