// Sum of the six lane accumulators and conversion to float21 with the scale of the pass type.
// The lane sums are captured on acc_valid, reduced to two rows, added and converted in three
// stages, so a product leaves six cycles after the lanes present it. Tags of passes in flight wait in
// a short queue and are matched to products in order.
module reduction
  import arith_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [5:0]  acc_valid,
  input  logic [39:0] acc_re0,
  input  logic [39:0] acc_re1,
  input  logic [39:0] acc_re2,
  input  logic [39:0] acc_re3,
  input  logic [39:0] acc_re4,
  input  logic [39:0] acc_re5,
  input  logic [39:0] acc_im0,
  input  logic [39:0] acc_im1,
  input  logic [39:0] acc_im2,
  input  logic [39:0] acc_im3,
  input  logic [39:0] acc_im4,
  input  logic [39:0] acc_im5,
  input  logic        tag_valid,
  input  logic [12:0] tag,
  output logic        prod_valid,
  output logic [12:0] prod_tag,
  output logic [20:0] prod_re,
  output logic [20:0] prod_im
);

  import aoa_pkg::*;

  localparam int DEPTH = 4;
  localparam int STAGES = 5;

  logic gated_clk;
  logic [STAGES-1:0] stage_valid;
  logic valid_out;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (rst | tag_valid | acc_valid[0] | (stage_valid != '0) | valid_out),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // tag queue
  logic [12:0] tag_entry [DEPTH];
  logic [2:0]  tag_count;
  logic [1:0]  tag_read;
  logic [1:0]  tag_write;
  logic        tag_pop;

  assign tag_pop = acc_valid[0];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      tag_count <= 3'd0;
      tag_read <= 2'd0;
      tag_write <= 2'd0;
    end else begin
      if (tag_valid) begin
        tag_write <= tag_write + 2'd1;
      end
      if (tag_pop) begin
        tag_read <= tag_read + 2'd1;
      end
      case ({tag_valid, tag_pop})
        2'b10: tag_count <= tag_count + 3'd1;
        2'b01: tag_count <= tag_count - 3'd1;
        default: tag_count <= tag_count;
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tag_valid) begin
      tag_entry[tag_write] <= tag;
    end
  end

  tag_queue_no_overflow: assert property (@(posedge gated_clk) disable iff (rst) !(tag_valid && !tag_pop && tag_count == 3'(DEPTH)));
  tag_queue_no_underflow: assert property (@(posedge gated_clk) disable iff (rst) !(tag_pop && tag_count == 3'd0));

  // spine register
  logic [39:0] lane_re [6];
  logic [39:0] lane_im [6];
  logic [12:0] tag_captured;
  logic        capture_clk;

  clock_gate u_capture_gate (
    .clk        (gated_clk),
    .enable     (acc_valid[0]),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    lane_re[0] <= acc_re0;
    lane_re[1] <= acc_re1;
    lane_re[2] <= acc_re2;
    lane_re[3] <= acc_re3;
    lane_re[4] <= acc_re4;
    lane_re[5] <= acc_re5;
    lane_im[0] <= acc_im0;
    lane_im[1] <= acc_im1;
    lane_im[2] <= acc_im2;
    lane_im[3] <= acc_im3;
    lane_im[4] <= acc_im4;
    lane_im[5] <= acc_im5;
    tag_captured <= tag_entry[tag_read];
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], acc_valid[0]};
    end
  end

  // Carry-save reduction of the six lanes, worked on the complements. The kit's flip-flops give only the
  // inverted output, so the lane registers are read as they come out and the rows are kept inverted. A full
  // adder of inverted inputs gives the inverted sum and carry, so each carry row shifts in a one instead of a
  // zero, and the rows come out as the exact complement of the rows of the true values.
  function automatic logic [85:0] compress_inverted(input logic [42:0] x, input logic [42:0] y,
                                                    input logic [42:0] z);
    logic [42:0] sum_row;
    logic [42:0] carry_row;
    sum_row = x ^ y ^ z;
    carry_row = {(x[41:0] & y[41:0]) | (x[41:0] & z[41:0]) | (y[41:0] & z[41:0]), 1'b1};
    return {sum_row, carry_row};
  endfunction

  function automatic logic [85:0] reduce_inverted(input logic [39:0] lanes [6]);
    logic [42:0] extended [6];
    logic [42:0] first [4];
    logic [42:0] second [2];
    for (int i = 0; i < 6; i++) begin
      extended[i] = ~43'($signed(lanes[i]));
    end
    {first[0], first[1]} = compress_inverted(extended[0], extended[1], extended[2]);
    {first[2], first[3]} = compress_inverted(extended[3], extended[4], extended[5]);
    {second[0], second[1]} = compress_inverted(first[0], first[1], first[2]);
    return compress_inverted(second[0], second[1], first[3]);
  endfunction

  // The rows wrap at 43 bits, like the total, which six 40-bit lanes never overflow.
  logic [85:0] rows_re_n;
  logic [85:0] rows_im_n;
  logic [42:0] partial_re_n [2];
  logic [42:0] partial_im_n [2];
  logic [12:0] tag_half;
  logic        partial_clk;

  assign rows_re_n = reduce_inverted(lane_re);
  assign rows_im_n = reduce_inverted(lane_im);

  clock_gate u_partial_gate (
    .clk        (gated_clk),
    .enable     (stage_valid[0]),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_re_n[0] <= rows_re_n[85:43];
    partial_re_n[1] <= rows_re_n[42:0];
    partial_im_n[0] <= rows_im_n[85:43];
    partial_im_n[1] <= rows_im_n[42:0];
    tag_half <= tag_captured;
  end

  logic [64:0] sum_re;
  logic [64:0] sum_im;
  logic [42:0] total_re;
  logic [42:0] total_im;
  logic [12:0] tag_total;
  logic [4:0]  scale;
  logic        total_clk;

  assign sum_re = fast_sum({21'd0, ~partial_re_n[0]}, {21'd0, ~partial_re_n[1]}, 1'b0);
  assign sum_im = fast_sum({21'd0, ~partial_im_n[0]}, {21'd0, ~partial_im_n[1]}, 1'b0);

  clock_gate u_total_gate (
    .clk        (gated_clk),
    .enable     (stage_valid[1]),
    .test_enable(scan_en),
    .gated_clk  (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_re <= sum_re[42:0];
    total_im <= sum_im[42:0];
    tag_total <= tag_half;
  end

  // scale of each pass type
  always_comb begin
    case (tag_total[7:5])
      PASS_AX: scale = 5'd14;
      PASS_AA: scale = 5'd28;
      PASS_DA: scale = 5'd23;
      PASS_DX: scale = 5'd9;
      PASS_DD: scale = 5'd18;
      default: scale = 5'd0;
    endcase
  end

  // conversion
  fixed_to_float u_convert_re (
    .clk      (gated_clk),
    .in_valid (stage_valid[2]),
    .in_value (total_re),
    .in_scale (scale),
    .out_float(prod_re)
  );

  fixed_to_float u_convert_im (
    .clk      (gated_clk),
    .in_valid (stage_valid[2]),
    .in_value (total_im),
    .in_scale (scale),
    .out_float(prod_im)
  );

  logic [12:0] tag_convert [2];

  always_ff @(posedge gated_clk) begin
    if (stage_valid[2]) begin
      tag_convert[0] <= tag_total;
    end
    if (stage_valid[3]) begin
      tag_convert[1] <= tag_convert[0];
    end
    if (stage_valid[4]) begin
      prod_tag <= tag_convert[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= stage_valid[4];
    end
  end

  assign prod_valid = valid_out;

endmodule
