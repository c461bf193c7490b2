// Angle update and parameter broadcast for both detection contexts.
// Solver steps become 5.11 updates of u, and each new order gets its start angles from the bin table.
// Every changed target then goes through the theta CORDIC, and its u, S and C are written to the lanes.
// The amplitudes of an order's last evaluation are converted to the lanes' format for the residual passes.
module angle_update (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] cfg_tol,

  input  logic        ctx_start,
  input  logic        ctx_start_ctx,
  input  logic [23:0] ctx_start_bins,
  input  logic        order_start,
  input  logic        order_start_ctx,
  input  logic [1:0]  order_start_k,
  input  logic        order_start_prev_valid,

  input  logic        step_valid,
  input  logic        step_ctx,
  input  logic        step_flagged,
  input  logic [20:0] step_du0,
  input  logic [20:0] step_du1,
  input  logic [20:0] step_du2,

  input  logic        amp_out_valid,
  input  logic        amp_out_ctx,
  input  logic        amp_out_flagged,
  input  logic [20:0] amp_out_s0re,
  input  logic [20:0] amp_out_s0im,
  input  logic [20:0] amp_out_s1re,
  input  logic [20:0] amp_out_s1im,
  input  logic [20:0] amp_out_s2re,
  input  logic [20:0] amp_out_s2im,

  output logic        prm_valid,
  output logic        prm_ctx,
  output logic [1:0]  prm_target,
  output logic [15:0] prm_u,
  output logic [16:0] prm_sin,
  output logic [15:0] prm_cos,

  output logic        amp_valid,
  output logic        amp_ctx,
  output logic [1:0]  amp_target,
  output logic [13:0] amp_re,
  output logic [13:0] amp_im,
  output logic [5:0]  amp_shift,

  output logic        params_ready,
  output logic        params_ready_ctx,
  output logic        step_done,
  output logic        step_done_ctx,
  output logic        step_done_converged,
  output logic        step_done_flagged,
  output logic        eval_done,
  output logic        eval_done_ctx,
  output logic        eval_done_flagged,

  output logic [15:0] u_ctx0_0,
  output logic [15:0] u_ctx0_1,
  output logic [15:0] u_ctx0_2,
  output logic [15:0] u_ctx1_0,
  output logic [15:0] u_ctx1_1,
  output logic [15:0] u_ctx1_2
);

  localparam int CORDIC_LATENCY = 9;

  typedef struct packed {
    logic valid;
    logic step;
    logic ctx;
    logic [1:0] target;
    logic last;
    logic write;
    logic flagged;
    logic converged;
  } target_tag_t;

  // context state
  logic [15:0] angle [2][3];
  logic [15:0] start_angle [2][3];
  logic [23:0] coarse_bins [2];
  logic [1:0] order [2];
  logic [1:0] load_pending;
  logic [1:0] load_keep;

  assign u_ctx0_0 = angle[0][0];
  assign u_ctx0_1 = angle[0][1];
  assign u_ctx0_2 = angle[0][2];
  assign u_ctx1_0 = angle[1][0];
  assign u_ctx1_1 = angle[1][1];
  assign u_ctx1_2 = angle[1][2];

  // orders begin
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

  always_ff @(posedge clk) begin
    if (ctx_start) begin
      coarse_bins[ctx_start_ctx] <= ctx_start_bins;
    end
    if (order_start) begin
      load_keep[order_start_ctx] <= order_start_prev_valid;
    end
  end

  // held solver outputs
  logic step_pending;
  logic step_held_ctx;
  logic step_held_flagged;
  logic [20:0] step_held [3];
  logic amp_pending;
  logic amp_held_ctx;
  logic amp_held_flagged;
  logic [20:0] amp_held_re [3];
  logic [20:0] amp_held_im [3];

  always_ff @(posedge clk) begin
    if (step_valid) begin
      step_held_ctx <= step_ctx;
      step_held_flagged <= step_flagged;
      step_held[0] <= step_du0;
      step_held[1] <= step_du1;
      step_held[2] <= step_du2;
    end
    if (amp_out_valid) begin
      amp_held_ctx <= amp_out_ctx;
      amp_held_flagged <= amp_out_flagged;
      amp_held_re[0] <= amp_out_s0re;
      amp_held_im[0] <= amp_out_s0im;
      amp_held_re[1] <= amp_out_s1re;
      amp_held_im[1] <= amp_out_s1im;
      amp_held_re[2] <= amp_out_s2re;
      amp_held_im[2] <= amp_out_s2im;
    end
  end

  // target issue: steps first, then start angles
  logic issue_valid;
  logic issue_step;
  logic issue_ctx;
  logic [1:0] issue_target;
  logic [1:0] issue_count;
  logic issue_last;
  logic issue_write;
  logic issue_keep;
  logic step_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_step <= 1'b0;
      issue_ctx <= 1'b0;
      issue_target <= 2'd0;
      issue_count <= 2'd1;
      issue_last <= 1'b0;
      issue_write <= 1'b0;
      issue_keep <= 1'b0;
      step_pending <= 1'b0;
      load_pending <= 2'b00;
    end else begin
      if (issue_valid && !issue_last) begin
        issue_target <= issue_target + 2'd1;
        issue_last <= issue_target + 2'd2 == issue_count;
      end else if (step_pending) begin
        issue_valid <= 1'b1;
        issue_step <= 1'b1;
        issue_ctx <= step_held_ctx;
        issue_target <= 2'd0;
        issue_count <= step_held_flagged ? 2'd1 : order[step_held_ctx];
        issue_last <= step_held_flagged || order[step_held_ctx] == 2'd1;
        issue_write <= !step_held_flagged;
        step_pending <= 1'b0;
      end else if (load_pending != 2'b00) begin
        issue_valid <= 1'b1;
        issue_step <= 1'b0;
        issue_ctx <= !load_pending[0];
        issue_target <= 2'd0;
        issue_count <= order[!load_pending[0]];
        issue_last <= order[!load_pending[0]] == 2'd1;
        issue_write <= 1'b1;
        issue_keep <= load_keep[!load_pending[0]];
        load_pending[!load_pending[0]] <= 1'b0;
      end else begin
        issue_valid <= 1'b0;
      end

      if (step_valid) begin
        step_pending <= 1'b1;
      end
      if (ctx_start) begin
        load_pending[ctx_start_ctx] <= 1'b1;
      end
      if (order_start) begin
        load_pending[order_start_ctx] <= 1'b1;
      end
    end
  end

  // The held step is read until its last target has been converted, so the solver must not send
  // the next step sooner. Its steps are at least one pass apart.
  assign step_busy = step_pending || (issue_valid && issue_step);

  always_ff @(posedge clk) begin
    if (!rst && step_valid && step_busy) begin
      $error("angle_update: step arrived while the previous one was still being applied");
    end
    if (!rst && ctx_start && order_start && ctx_start_ctx == order_start_ctx) begin
      $error("angle_update: order 1 and a later order started together in one context");
    end
  end

  // step conversion and start angles
  logic signed [12:0] converted_step;
  logic [11:0] converted_magnitude;
  logic [7:0] table_bin;
  logic [15:0] table_angle;

  angle_step_fixed u_step_fixed (
    .du(step_held[issue_target]),
    .step(converted_step),
    .magnitude(converted_magnitude)
  );

  assign table_bin = coarse_bins[issue_ctx][8*issue_target +: 8];

  bin_to_u_rom u_bin_table (
    .bin(table_bin),
    .u(table_angle)
  );

  target_tag_t convert_tag;
  logic convert_first;
  logic signed [12:0] convert_step;
  logic [11:0] convert_magnitude;
  logic [15:0] convert_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      convert_tag <= '0;
      convert_first <= 1'b0;
    end else begin
      convert_tag.valid <= issue_valid;
      convert_tag.step <= issue_step;
      convert_tag.ctx <= issue_ctx;
      convert_tag.target <= issue_target;
      convert_tag.last <= issue_last;
      convert_tag.write <= issue_write;
      convert_tag.flagged <= !issue_write;
      convert_tag.converged <= 1'b0;
      convert_first <= issue_target == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    convert_step <= converted_step;
    convert_magnitude <= converted_magnitude;
    if (issue_target + 2'd1 == issue_count) begin
      convert_start <= table_angle;
    end else if (issue_keep) begin
      convert_start <= angle[issue_ctx][issue_target];
    end else begin
      convert_start <= start_angle[issue_ctx][issue_target];
    end
  end

  // u update, clamp and convergence
  logic signed [17:0] stepped;
  logic [15:0] new_angle;
  logic below_tol;
  logic converged_so_far;
  logic [15:0] cordic_u;
  target_tag_t tag [CORDIC_LATENCY+2];

  always_comb begin
    stepped = $signed({2'b00, angle[convert_tag.ctx][convert_tag.target]}) + 18'(convert_step);
    if (!convert_tag.step) begin
      new_angle = convert_start;
    end else if (stepped < 0) begin
      new_angle = 16'd0;
    end else if (stepped > 18'sd65535) begin
      new_angle = 16'hFFFF;
    end else begin
      new_angle = stepped[15:0];
    end
    below_tol = {4'd0, convert_magnitude} < cfg_tol;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 2; c++) begin
        for (int t = 0; t < 3; t++) begin
          angle[c][t] <= 16'd0;
        end
      end
    end else if (convert_tag.valid && convert_tag.write) begin
      angle[convert_tag.ctx][convert_tag.target] <= new_angle;
    end
  end

  always_ff @(posedge clk) begin
    if (convert_tag.valid && convert_tag.write && !convert_tag.step) begin
      start_angle[convert_tag.ctx][convert_tag.target] <= new_angle;
    end
    cordic_u <= new_angle;
  end

  target_tag_t applied_tag;
  logic converged_here;

  always_comb begin
    converged_here = (convert_first || converged_so_far) && below_tol;
    applied_tag = convert_tag;
    applied_tag.converged = convert_tag.write && converged_here;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      converged_so_far <= 1'b0;
      tag[0] <= '0;
    end else begin
      converged_so_far <= converged_here;
      tag[0] <= applied_tag;
    end
  end

  // sine and cosine
  logic [16:0] cordic_sine;
  logic [15:0] cordic_cosine;

  angle_theta_cordic u_theta_cordic (
    .clk(clk),
    .u(cordic_u),
    .sine(cordic_sine),
    .cosine(cordic_cosine)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s < CORDIC_LATENCY + 2; s++) begin
        tag[s] <= '0;
      end
    end else begin
      for (int s = 1; s < CORDIC_LATENCY + 2; s++) begin
        tag[s] <= tag[s-1];
      end
    end
  end

  // lane parameters, two register stages toward the lanes
  target_tag_t broadcast_tag;
  logic [15:0] broadcast_u;
  logic [16:0] broadcast_sine;
  logic [15:0] broadcast_cosine;

  assign broadcast_tag = tag[CORDIC_LATENCY];

  always_ff @(posedge clk) begin
    broadcast_u <= angle[broadcast_tag.ctx][broadcast_tag.target];
    broadcast_sine <= cordic_sine;
    broadcast_cosine <= cordic_cosine;
    prm_u <= broadcast_u;
    prm_sin <= broadcast_sine;
    prm_cos <= broadcast_cosine;
  end

  target_tag_t done_tag;

  assign done_tag = tag[CORDIC_LATENCY+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      prm_valid <= 1'b0;
      prm_ctx <= 1'b0;
      prm_target <= 2'd0;
      params_ready <= 1'b0;
      params_ready_ctx <= 1'b0;
      step_done <= 1'b0;
      step_done_ctx <= 1'b0;
      step_done_converged <= 1'b0;
      step_done_flagged <= 1'b0;
    end else begin
      prm_valid <= done_tag.valid && done_tag.write;
      prm_ctx <= done_tag.ctx;
      prm_target <= done_tag.target;
      params_ready <= done_tag.valid && done_tag.last && !done_tag.step;
      params_ready_ctx <= done_tag.ctx;
      step_done <= done_tag.valid && done_tag.last && done_tag.step;
      step_done_ctx <= done_tag.ctx;
      step_done_converged <= done_tag.converged;
      step_done_flagged <= done_tag.flagged;
    end
  end

  // amplitude issue
  logic amp_issue_valid;
  logic amp_issue_ctx;
  logic [1:0] amp_issue_target;
  logic [1:0] amp_issue_count;
  logic amp_issue_last;
  logic amp_issue_write;
  logic amp_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      amp_pending <= 1'b0;
      amp_issue_valid <= 1'b0;
      amp_issue_ctx <= 1'b0;
      amp_issue_target <= 2'd0;
      amp_issue_count <= 2'd1;
      amp_issue_last <= 1'b0;
      amp_issue_write <= 1'b0;
    end else begin
      if (amp_issue_valid && !amp_issue_last) begin
        amp_issue_target <= amp_issue_target + 2'd1;
        amp_issue_last <= amp_issue_target + 2'd2 == amp_issue_count;
      end else if (amp_pending) begin
        amp_issue_valid <= 1'b1;
        amp_issue_ctx <= amp_held_ctx;
        amp_issue_target <= 2'd0;
        amp_issue_count <= amp_held_flagged ? 2'd1 : order[amp_held_ctx];
        amp_issue_last <= amp_held_flagged || order[amp_held_ctx] == 2'd1;
        amp_issue_write <= !amp_held_flagged;
        amp_pending <= 1'b0;
      end else begin
        amp_issue_valid <= 1'b0;
      end

      if (amp_out_valid) begin
        amp_pending <= 1'b1;
      end
    end
  end

  assign amp_busy = amp_pending || amp_issue_valid;

  always_ff @(posedge clk) begin
    if (!rst && amp_out_valid && amp_busy) begin
      $error("angle_update: amplitudes arrived while the previous ones were still being converted");
    end
  end

  // amplitude conversion
  logic signed [13:0] converted_re;
  logic signed [13:0] converted_im;
  logic [5:0] converted_shift;

  angle_amplitude u_amplitude (
    .amplitude_re(amp_held_re[amp_issue_target]),
    .amplitude_im(amp_held_im[amp_issue_target]),
    .significand_re(converted_re),
    .significand_im(converted_im),
    .shift(converted_shift)
  );

  logic amp_convert_valid;
  logic amp_convert_ctx;
  logic [1:0] amp_convert_target;
  logic amp_convert_last;
  logic amp_convert_write;
  logic [13:0] amp_convert_re;
  logic [13:0] amp_convert_im;
  logic [5:0] amp_convert_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      amp_convert_valid <= 1'b0;
      amp_convert_ctx <= 1'b0;
      amp_convert_target <= 2'd0;
      amp_convert_last <= 1'b0;
      amp_convert_write <= 1'b0;
    end else begin
      amp_convert_valid <= amp_issue_valid;
      amp_convert_ctx <= amp_issue_ctx;
      amp_convert_target <= amp_issue_target;
      amp_convert_last <= amp_issue_last;
      amp_convert_write <= amp_issue_write;
    end
  end

  always_ff @(posedge clk) begin
    amp_convert_re <= converted_re;
    amp_convert_im <= converted_im;
    amp_convert_shift <= converted_shift;
    amp_re <= amp_convert_re;
    amp_im <= amp_convert_im;
    amp_shift <= amp_convert_shift;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      amp_valid <= 1'b0;
      amp_ctx <= 1'b0;
      amp_target <= 2'd0;
      eval_done <= 1'b0;
      eval_done_ctx <= 1'b0;
      eval_done_flagged <= 1'b0;
    end else begin
      amp_valid <= amp_convert_valid && amp_convert_write;
      amp_ctx <= amp_convert_ctx;
      amp_target <= amp_convert_target;
      eval_done <= amp_convert_valid && amp_convert_last;
      eval_done_ctx <= amp_convert_ctx;
      eval_done_flagged <= !amp_convert_write;
    end
  end

endmodule
