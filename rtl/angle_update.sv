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

  localparam int CORDIC_LATENCY = 11;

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

  // target launch: steps first, then start angles
  logic launch_valid;
  logic launch_step;
  logic launch_ctx;
  logic [1:0] launch_target;
  logic [1:0] launch_count;
  logic launch_last;
  logic launch_write;
  logic launch_keep;
  logic step_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_valid <= 1'b0;
      launch_step <= 1'b0;
      launch_ctx <= 1'b0;
      launch_target <= 2'd0;
      launch_count <= 2'd1;
      launch_last <= 1'b0;
      launch_write <= 1'b0;
      launch_keep <= 1'b0;
      step_pending <= 1'b0;
      load_pending <= 2'b00;
    end else begin
      if (launch_valid && !launch_last) begin
        launch_target <= launch_target + 2'd1;
        launch_last <= launch_target + 2'd2 == launch_count;
      end else if (step_pending) begin
        launch_valid <= 1'b1;
        launch_step <= 1'b1;
        launch_ctx <= step_held_ctx;
        launch_target <= 2'd0;
        launch_count <= step_held_flagged ? 2'd1 : order[step_held_ctx];
        launch_last <= step_held_flagged || order[step_held_ctx] == 2'd1;
        launch_write <= !step_held_flagged;
        step_pending <= 1'b0;
      end else if (load_pending != 2'b00) begin
        launch_valid <= 1'b1;
        launch_step <= 1'b0;
        launch_ctx <= !load_pending[0];
        launch_target <= 2'd0;
        launch_count <= order[!load_pending[0]];
        launch_last <= order[!load_pending[0]] == 2'd1;
        launch_write <= 1'b1;
        launch_keep <= load_keep[!load_pending[0]];
        load_pending[!load_pending[0]] <= 1'b0;
      end else begin
        launch_valid <= 1'b0;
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
  assign step_busy = step_pending || (launch_valid && launch_step);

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
    .du(step_held[launch_target]),
    .step(converted_step),
    .magnitude(converted_magnitude)
  );

  assign table_bin = coarse_bins[launch_ctx][8*launch_target +: 8];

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
      convert_tag.valid <= launch_valid;
      convert_tag.step <= launch_step;
      convert_tag.ctx <= launch_ctx;
      convert_tag.target <= launch_target;
      convert_tag.last <= launch_last;
      convert_tag.write <= launch_write;
      convert_tag.flagged <= !launch_write;
      convert_tag.converged <= 1'b0;
      convert_first <= launch_target == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    convert_step <= converted_step;
    convert_magnitude <= converted_magnitude;
    if (launch_target + 2'd1 == launch_count) begin
      convert_start <= table_angle;
    end else if (launch_keep) begin
      convert_start <= angle[launch_ctx][launch_target];
    end else begin
      convert_start <= start_angle[launch_ctx][launch_target];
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

  // amplitude launch
  logic amp_launch_valid;
  logic amp_launch_ctx;
  logic [1:0] amp_launch_target;
  logic [1:0] amp_launch_count;
  logic amp_launch_last;
  logic amp_launch_write;
  logic amp_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      amp_pending <= 1'b0;
      amp_launch_valid <= 1'b0;
      amp_launch_ctx <= 1'b0;
      amp_launch_target <= 2'd0;
      amp_launch_count <= 2'd1;
      amp_launch_last <= 1'b0;
      amp_launch_write <= 1'b0;
    end else begin
      if (amp_launch_valid && !amp_launch_last) begin
        amp_launch_target <= amp_launch_target + 2'd1;
        amp_launch_last <= amp_launch_target + 2'd2 == amp_launch_count;
      end else if (amp_pending) begin
        amp_launch_valid <= 1'b1;
        amp_launch_ctx <= amp_held_ctx;
        amp_launch_target <= 2'd0;
        amp_launch_count <= amp_held_flagged ? 2'd1 : order[amp_held_ctx];
        amp_launch_last <= amp_held_flagged || order[amp_held_ctx] == 2'd1;
        amp_launch_write <= !amp_held_flagged;
        amp_pending <= 1'b0;
      end else begin
        amp_launch_valid <= 1'b0;
      end

      if (amp_out_valid) begin
        amp_pending <= 1'b1;
      end
    end
  end

  assign amp_busy = amp_pending || amp_launch_valid;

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
    .amplitude_re(amp_held_re[amp_launch_target]),
    .amplitude_im(amp_held_im[amp_launch_target]),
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
      amp_convert_valid <= amp_launch_valid;
      amp_convert_ctx <= amp_launch_ctx;
      amp_convert_target <= amp_launch_target;
      amp_convert_last <= amp_launch_last;
      amp_convert_write <= amp_launch_write;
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
