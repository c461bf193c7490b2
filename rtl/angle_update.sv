// Angle update and parameter broadcast for both detection contexts.
// Solver steps become 5.11 updates of u, and each new order gets its start angles from the bin table.
// Every changed target then goes through the theta CORDIC, and its u, S and C are written to the lanes.
// The amplitudes of an order's last evaluation are converted to the lanes' format for the residual passes.
module angle_update (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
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

  typedef struct packed {
    logic step;
    logic ctx;
    logic [1:0] target;
    logic last;
    logic write;
    logic converged;
  } target_tag_t;

  // context state
  logic [1:0][2:0][15:0] angle;
  logic [1:0][15:0] start_first;
  logic [1:0][23:0] coarse_bins;
  logic [1:0] order [2];
  logic [1:0] load_pending;
  logic [1:0] load_keep;

  assign u_ctx0_0 = angle[0][0];
  assign u_ctx0_1 = angle[0][1];
  assign u_ctx0_2 = angle[0][2];
  assign u_ctx1_0 = angle[1][0];
  assign u_ctx1_1 = angle[1][1];
  assign u_ctx1_2 = angle[1][2];

  // Unit gate. It is open on the edge of every arrival and while anything is pending or in flight, so every
  // control flip-flop sees the edges it changes on. The theta CORDIC runs on it too, because its ring turns
  // over on every edge whether it holds angles or not.
  logic gated_clk;
  logic unit_busy;
  logic cordic_busy;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (rst | ctx_start | order_start | step_valid | amp_out_valid | unit_busy),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // orders begin
  always_ff @(posedge gated_clk) begin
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

  always_ff @(posedge gated_clk) begin
    if (order_start) begin
      load_keep[order_start_ctx] <= order_start_prev_valid;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_bins
    logic bins_clk;

    clock_gate u_bins_gate (
      .clk        (gated_clk),
      .enable     (ctx_start & (ctx_start_ctx == 1'(c))),
      .test_enable(scan_en),
      .gated_clk  (bins_clk)
    );

    always_ff @(posedge bins_clk) begin
      coarse_bins[c] <= ctx_start_bins;
    end
  end

  // CORDIC results
  logic result_valid;
  target_tag_t result_tag;

  // held solver outputs
  logic step_pending;
  logic step_held_ctx;
  logic step_held_flagged;
  logic [2:0][20:0] step_held_n;
  logic amp_pending;
  logic amp_held_ctx;
  logic amp_held_flagged;
  logic [2:0][20:0] amp_held_re_n;
  logic [2:0][20:0] amp_held_im_n;

  logic launch_valid;
  logic launch_step;
  logic amp_launch_valid;

  // The held values move down one place per converted target, so that the converters
  // always read place 0 and see no select in front of them. They are held as complements, which the
  // converters take from the flip-flops' inverted outputs. Places 0 and 1 have a gate that also opens
  // for the move, and the rest one that opens only for the arrival.
  logic step_arrival_clk;
  logic step_move_clk;
  logic amp_arrival_clk;
  logic amp_move_clk;

  clock_gate u_step_arrival_gate (
    .clk        (gated_clk),
    .enable     (step_valid),
    .test_enable(scan_en),
    .gated_clk  (step_arrival_clk)
  );

  clock_gate u_step_move_gate (
    .clk        (gated_clk),
    .enable     (step_valid | (launch_valid & launch_step)),
    .test_enable(scan_en),
    .gated_clk  (step_move_clk)
  );

  always_ff @(posedge step_arrival_clk) begin
    step_held_ctx <= step_ctx;
    step_held_flagged <= step_flagged;
    step_held_n[2] <= ~step_du2;
  end

  always_ff @(posedge step_move_clk) begin
    if (step_valid) begin
      step_held_n[0] <= ~step_du0;
      step_held_n[1] <= ~step_du1;
    end else begin
      step_held_n[0] <= step_held_n[1];
      step_held_n[1] <= step_held_n[2];
    end
  end

  clock_gate u_amp_arrival_gate (
    .clk        (gated_clk),
    .enable     (amp_out_valid),
    .test_enable(scan_en),
    .gated_clk  (amp_arrival_clk)
  );

  clock_gate u_amp_move_gate (
    .clk        (gated_clk),
    .enable     (amp_out_valid | amp_launch_valid),
    .test_enable(scan_en),
    .gated_clk  (amp_move_clk)
  );

  always_ff @(posedge amp_arrival_clk) begin
    amp_held_ctx <= amp_out_ctx;
    amp_held_flagged <= amp_out_flagged;
    amp_held_re_n[2] <= ~amp_out_s2re;
    amp_held_im_n[2] <= ~amp_out_s2im;
  end

  always_ff @(posedge amp_move_clk) begin
    if (amp_out_valid) begin
      amp_held_re_n[0] <= ~amp_out_s0re;
      amp_held_im_n[0] <= ~amp_out_s0im;
      amp_held_re_n[1] <= ~amp_out_s1re;
      amp_held_im_n[1] <= ~amp_out_s1im;
    end else begin
      amp_held_re_n[0] <= amp_held_re_n[1];
      amp_held_im_n[0] <= amp_held_im_n[1];
      amp_held_re_n[1] <= amp_held_re_n[2];
      amp_held_im_n[1] <= amp_held_im_n[2];
    end
  end

  // Jobs: a step or a start-angle load of one context, steps first. A job hands its targets
  // to the update pipeline one a cycle, whenever the CORDIC will have a slot for them.
  logic job_active;
  logic job_step;
  logic job_ctx;
  logic [1:0] job_target;
  logic [1:0] job_count;
  logic job_write;
  logic job_keep;
  logic job_issue;
  logic job_load_ctx;
  logic cordic_slot_free;

  logic launch_ctx;
  logic [1:0] launch_target;
  logic launch_last;
  logic launch_write;
  logic launch_keep;
  logic launch_saved;
  logic [7:0] launch_bin;

  assign job_issue = job_active && cordic_slot_free;
  assign job_load_ctx = !load_pending[0];

  // A flagged step changes no angle, so it starts no job: it goes straight back as a flagged step_done, and
  // the context can ask for the next order's start angles at once. A step_done of the CORDIC goes first.
  logic step_job_start;
  logic flag_done;
  logic cordic_step_done;

  assign step_job_start = !job_active && step_pending && !step_held_flagged;
  assign cordic_step_done = result_valid && result_tag.last && result_tag.step;
  assign flag_done = step_pending && step_held_flagged && !cordic_step_done;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      job_active <= 1'b0;
      step_pending <= 1'b0;
      load_pending <= 2'b00;
    end else begin
      if (job_issue && job_target + 2'd1 == job_count) begin
        job_active <= 1'b0;
      end else if (step_job_start) begin
        job_active <= 1'b1;
        step_pending <= 1'b0;
      end else if (!job_active && load_pending != 2'b00) begin
        job_active <= 1'b1;
        load_pending[job_load_ctx] <= 1'b0;
      end

      if (flag_done) begin
        step_pending <= 1'b0;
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

  always_ff @(posedge gated_clk) begin
    if (job_issue) begin
      job_target <= job_target + 2'd1;
    end else if (step_job_start) begin
      job_step <= 1'b1;
      job_ctx <= step_held_ctx;
      job_target <= 2'd0;
      job_count <= order[step_held_ctx];
      job_write <= 1'b1;
    end else if (!job_active) begin
      job_step <= 1'b0;
      job_ctx <= job_load_ctx;
      job_target <= 2'd0;
      job_count <= order[job_load_ctx];
      job_write <= 1'b1;
      job_keep <= load_keep[job_load_ctx];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= job_issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    launch_step <= job_step;
    launch_ctx <= job_ctx;
    launch_target <= job_target;
    launch_last <= job_target + 2'd1 == job_count;
    launch_write <= job_write;
    launch_keep <= job_keep;
    launch_saved <= job_target == 2'd0 && job_count == 2'd3;
    case (job_target)
      2'd1: launch_bin <= coarse_bins[job_ctx][15:8];
      2'd2: launch_bin <= coarse_bins[job_ctx][23:16];
      default: launch_bin <= coarse_bins[job_ctx][7:0];
    endcase
  end

  // A context sends its next request only after the previous one is done, so one held step is enough.
  always_ff @(posedge clk) begin
    assert (rst || !(step_valid && (step_pending || (job_active && job_step) || (launch_valid && launch_step))))
    else $error("angle_update: step arrived while the previous one was still being applied");
    assert (rst || !(ctx_start && order_start && ctx_start_ctx == order_start_ctx))
    else $error("angle_update: order 1 and a later order started together in one context");
  end

  // Step conversion and start angles. Target k - 1 of order k starts at the bin table's angle of bin k - 1.
  // When the previous order was flagged, the others go back to where that order started, which is the table
  // again except for target 0 of order 3, so only that angle is kept per context (start_first).
  logic [11:0] converted_magnitude;
  logic [15:0] table_angle;

  angle_step_fixed u_step_fixed (
    .du(~step_held_n[0]),
    .magnitude(converted_magnitude)
  );

  bin_to_u_rom u_bin_table (
    .bin(launch_bin),
    .u(table_angle)
  );

  logic convert_valid;
  target_tag_t convert_tag;
  logic convert_first;
  logic convert_negative;
  logic [11:0] convert_magnitude;
  logic [15:0] convert_base;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      convert_valid <= 1'b0;
    end else begin
      convert_valid <= launch_valid;
    end
  end

  // angle of the launched target; target 3 is never launched
  logic [15:0] launch_angle;

  always_comb begin
    case (launch_target)
      2'd0: launch_angle = angle[launch_ctx][0];
      2'd1: launch_angle = angle[launch_ctx][1];
      default: launch_angle = angle[launch_ctx][2];
    endcase
  end

  always_ff @(posedge gated_clk) begin
    convert_tag.step <= launch_step;
    convert_tag.ctx <= launch_ctx;
    convert_tag.target <= launch_target;
    convert_tag.last <= launch_last;
    convert_tag.write <= launch_write;
    convert_tag.converged <= 1'b0;
    convert_first <= launch_target == 2'd0;
    convert_negative <= ~step_held_n[0][20];
    convert_magnitude <= converted_magnitude;
    if (launch_step || (launch_keep && !launch_last)) begin
      convert_base <= launch_angle;
    end else if (launch_saved && !launch_keep) begin
      convert_base <= start_first[launch_ctx];
    end else begin
      convert_base <= table_angle;
    end
  end

  // u update, clamp and convergence
  logic signed [17:0] stepped;
  logic [15:0] new_angle;
  logic below_tol;
  logic converged_so_far;
  logic converged_here;

  always_comb begin
    if (convert_negative) begin
      stepped = $signed({2'b00, convert_base}) - $signed({6'd0, convert_magnitude});
    end else begin
      stepped = $signed({2'b00, convert_base}) + $signed({6'd0, convert_magnitude});
    end
    if (!convert_tag.step) begin
      new_angle = convert_base;
    end else if (stepped < 0) begin
      new_angle = 16'd0;
    end else if (stepped > 18'sd65535) begin
      new_angle = 16'hFFFF;
    end else begin
      new_angle = stepped[15:0];
    end
    below_tol = {4'd0, convert_magnitude} < cfg_tol;
    converged_here = (convert_first || converged_so_far) && below_tol;
  end

  // one gate for each angle, and one for each context's first start angle
  for (genvar c = 0; c < 2; c++) begin : g_context
    logic first_clk;

    for (genvar t = 0; t < 3; t++) begin : g_target
      logic angle_clk;

      clock_gate u_angle_gate (
        .clk        (gated_clk),
        .enable     (rst | (convert_valid & convert_tag.write & (convert_tag.ctx == 1'(c))
                            & (convert_tag.target == 2'(t)))),
        .test_enable(scan_en),
        .gated_clk  (angle_clk)
      );

      always_ff @(posedge angle_clk) begin
        if (rst) begin
          angle[c][t] <= 16'd0;
        end else begin
          angle[c][t] <= new_angle;
        end
      end
    end

    clock_gate u_first_gate (
      .clk        (gated_clk),
      .enable     (convert_valid & ~convert_tag.step & (convert_tag.target == 2'd0) & (convert_tag.ctx == 1'(c))),
      .test_enable(scan_en),
      .gated_clk  (first_clk)
    );

    always_ff @(posedge first_clk) begin
      start_first[c] <= new_angle;
    end
  end

  logic cordic_start;
  logic [15:0] cordic_u;
  target_tag_t cordic_tag;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cordic_start <= 1'b0;
      converged_so_far <= 1'b0;
    end else begin
      cordic_start <= convert_valid;
      if (convert_valid) begin
        converged_so_far <= converged_here;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    cordic_u <= new_angle;
    cordic_tag.step <= convert_tag.step;
    cordic_tag.ctx <= convert_tag.ctx;
    cordic_tag.target <= convert_tag.target;
    cordic_tag.last <= convert_tag.last;
    cordic_tag.write <= convert_tag.write;
    cordic_tag.converged <= convert_tag.write && converged_here;
  end

  // sine and cosine

  angle_theta_cordic #(
    .TAG_BITS($bits(target_tag_t))
  ) u_theta_cordic (
    .clk(gated_clk),
    .rst(rst),
    .busy(cordic_busy),
    .start(cordic_start),
    .start_u(cordic_u),
    .start_tag(cordic_tag),
    .slot_free(cordic_slot_free),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .sine(prm_sin),
    .cosine(prm_cos)
  );

  // Lane parameters, in step with the CORDIC's sine and cosine registers. The registers that drive the lanes
  // hold complements, so that the pins are driven from the flip-flops' inverted outputs.
  logic [15:0] prm_u_n;

  assign prm_u = ~prm_u_n;

  always_ff @(posedge gated_clk) begin
    case (result_tag.target)
      2'd0: prm_u_n <= ~angle[result_tag.ctx][0];
      2'd1: prm_u_n <= ~angle[result_tag.ctx][1];
      default: prm_u_n <= ~angle[result_tag.ctx][2];
    endcase
  end

  always_ff @(posedge gated_clk) begin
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
      prm_valid <= result_valid && result_tag.write;
      prm_ctx <= result_tag.ctx;
      prm_target <= result_tag.target;
      params_ready <= result_valid && result_tag.last && !result_tag.step;
      params_ready_ctx <= result_tag.ctx;
      step_done <= cordic_step_done || flag_done;
      step_done_ctx <= cordic_step_done ? result_tag.ctx : step_held_ctx;
      step_done_converged <= cordic_step_done && result_tag.converged;
      step_done_flagged <= !cordic_step_done;
    end
  end

  // amplitude launch
  logic amp_launch_ctx;
  logic [1:0] amp_launch_target;
  logic [1:0] amp_launch_count;
  logic amp_launch_last;
  logic amp_launch_write;
  logic amp_busy;

  always_ff @(posedge gated_clk) begin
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

  assign unit_busy = step_pending | (load_pending != 2'b00) | job_active | launch_valid | convert_valid | cordic_start
                     | cordic_busy | prm_valid | params_ready | step_done | amp_busy | amp_valid | eval_done;

  always_ff @(posedge clk) begin
    assert (rst || !(amp_out_valid && amp_busy))
    else $error("angle_update: amplitudes arrived while the previous ones were still being converted");
  end

  // amplitude conversion
  logic signed [13:0] converted_re;
  logic signed [13:0] converted_im;
  logic [5:0] converted_shift;
  logic [13:0] amp_re_n;
  logic [13:0] amp_im_n;
  logic [5:0] amp_shift_n;

  assign amp_re = ~amp_re_n;
  assign amp_im = ~amp_im_n;
  assign amp_shift = ~amp_shift_n;

  angle_amplitude u_amplitude (
    .amplitude_re(~amp_held_re_n[0]),
    .amplitude_im(~amp_held_im_n[0]),
    .significand_re(converted_re),
    .significand_im(converted_im),
    .shift(converted_shift)
  );

  always_ff @(posedge gated_clk) begin
    amp_re_n <= ~converted_re;
    amp_im_n <= ~converted_im;
    amp_shift_n <= ~converted_shift;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      amp_valid <= 1'b0;
      amp_ctx <= 1'b0;
      amp_target <= 2'd0;
      eval_done <= 1'b0;
      eval_done_ctx <= 1'b0;
      eval_done_flagged <= 1'b0;
    end else begin
      amp_valid <= amp_launch_valid && amp_launch_write;
      amp_ctx <= amp_launch_ctx;
      amp_target <= amp_launch_target;
      eval_done <= amp_launch_valid && amp_launch_last;
      eval_done_ctx <= amp_launch_ctx;
      eval_done_flagged <= !amp_launch_write;
    end
  end

endmodule
