// Clock gates of the spine and of the lane's banks against the load conditions of the RTL without the gates,
// and closed in idle. Each unit's own interface assertions are taken as assumptions.

// Settled once a reset has been seen and LIMIT cycles have passed without an arrival
module quiet_cycles #(
  parameter int LIMIT = 63
) (
  input  logic clk,
  input  logic rst,
  input  logic arrival,
  output logic settled
);
  logic [8:0] count = '0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    if (rst || arrival) begin
      count <= '0;
    end else if (count != 9'(LIMIT)) begin
      count <= count + 9'd1;
    end
  end

  assign settled = reset_seen && count == 9'(LIMIT) && !rst && !arrival;
endmodule

module angle_gates
(
  input  logic rst,
  input  logic [15:0] cfg_tol,
  input  logic ctx_start,
  input  logic ctx_start_ctx,
  input  logic [23:0] ctx_start_bins,
  input  logic order_start,
  input  logic order_start_ctx,
  input  logic [1:0] order_start_k,
  input  logic order_start_prev_valid,
  input  logic step_valid,
  input  logic step_ctx,
  input  logic step_flagged,
  input  logic [20:0] step_du0,
  input  logic [20:0] step_du1,
  input  logic [20:0] step_du2,
  input  logic amp_out_valid,
  input  logic amp_out_ctx,
  input  logic amp_out_flagged,
  input  logic [20:0] amp_out_s0re,
  input  logic [20:0] amp_out_s0im,
  input  logic [20:0] amp_out_s1re,
  input  logic [20:0] amp_out_s1im,
  input  logic [20:0] amp_out_s2re,
  input  logic [20:0] amp_out_s2im,
`ifdef ECO1
  input  logic check_valid,
  input  logic check_ctx,
  input  logic check_rise,
  input  logic [11:0] backoff_read_step,
`endif
  input  logic clk
);
  logic scan_en;
  logic prm_valid;
  logic prm_ctx;
  logic [1:0] prm_target;
  logic [15:0] prm_u;
  logic [16:0] prm_sin;
  logic [15:0] prm_cos;
  logic amp_valid;
  logic amp_ctx;
  logic [1:0] amp_target;
  logic [13:0] amp_re;
  logic [13:0] amp_im;
  logic [5:0] amp_shift;
  logic params_ready;
  logic params_ready_ctx;
  logic step_done;
  logic step_done_ctx;
  logic step_done_converged;
  logic step_done_flagged;
  logic eval_done;
  logic eval_done_ctx;
  logic eval_done_flagged;
  logic [15:0] u_ctx0_0;
  logic [15:0] u_ctx0_1;
  logic [15:0] u_ctx0_2;
  logic [15:0] u_ctx1_0;
  logic [15:0] u_ctx1_1;
  logic [15:0] u_ctx1_2;
`ifdef ECO1
  logic backoff_write;
  logic backoff_write_ctx;
  logic [1:0] backoff_write_target;
  logic [11:0] backoff_write_step;
  logic backoff_read_ctx;
  logic [1:0] backoff_read_target;
`endif

  assign scan_en = 1'b0;

  angle_update u (.*);

  // unit gate: every arrival, and every flag that is set
  logic unit_open;

  assign unit_open = u.u_clock_gate.enable;

  always_comb begin
    if (rst || ctx_start || order_start || step_valid || amp_out_valid) assert (unit_open);
    if (u.step_pending || u.load_pending != 2'b00 || u.job_active) assert (unit_open);
    if (u.launch_valid || u.convert_valid || u.cordic_start) assert (unit_open);
    if (u.u_theta_cordic.ring[0].valid || u.u_theta_cordic.ring[1].valid || u.u_theta_cordic.ring[2].valid)
      assert (unit_open);
    if (u.u_theta_cordic.result_valid) assert (unit_open);
    if (u.prm_valid || u.params_ready || u.step_done) assert (unit_open);
    if (u.amp_pending || u.amp_launch_valid || u.amp_valid || u.eval_done) assert (unit_open);
`ifdef ECO1
    if (check_valid || u.check_pending) assert (unit_open);
`endif
  end

  // banks behind the unit gate, each open exactly on its old load condition
  for (genvar c = 0; c < 2; c++) begin : g_context
    for (genvar t = 0; t < 3; t++) begin : g_target
      always_comb begin
        assert ((unit_open && u.g_context[c].g_target[t].u_angle_gate.enable)
                == (rst || (u.convert_valid && u.convert_tag.write && u.convert_tag.ctx == 1'(c)
                            && u.convert_tag.target == 2'(t))));
      end
    end

    always_comb begin
      assert ((unit_open && u.g_context[c].u_first_gate.enable)
              == (u.convert_valid && !u.convert_tag.step && u.convert_tag.target == 2'd0
                  && u.convert_tag.ctx == 1'(c)));
      assert ((unit_open && u.g_bins[c].u_bins_gate.enable) == (ctx_start && ctx_start_ctx == 1'(c)));
    end
  end

  always_comb begin
    assert ((unit_open && u.u_step_arrival_gate.enable) == step_valid);
    assert ((unit_open && u.u_step_move_gate.enable) == (step_valid || (u.launch_valid && u.launch_step)));
    assert ((unit_open && u.u_amp_arrival_gate.enable) == amp_out_valid);
    assert ((unit_open && u.u_amp_move_gate.enable) == (amp_out_valid || u.amp_launch_valid));
  end
endmodule

module order_gates
(
  input  logic rst,
  input  logic [20:0] cfg_rho,
  input  logic ctx_start,
  input  logic ctx_start_ctx,
  input  logic order_start,
  input  logic order_start_ctx,
  input  logic [1:0] order_start_k,
  input  logic resid_valid,
  input  logic resid_ctx,
  input  logic [20:0] resid_value,
  input  logic amp_out_valid,
  input  logic amp_out_ctx,
  input  logic amp_out_flagged,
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
  input  logic detect_done,
  input  logic detect_done_ctx,
  input  logic detect_done_malformed,
  input  logic [11:0] detect_done_range,
  input  logic [11:0] detect_done_doppler,
  input  logic [1:0] detect_done_bins,
  input  logic [8:0] detect_done_iterations,
  input  logic [2:0] detect_done_flags,
  input  logic res_ready,
`ifdef ECO1
  input  logic backoff_write,
  input  logic backoff_write_ctx,
  input  logic [1:0] backoff_write_target,
  input  logic [11:0] backoff_write_step,
  input  logic backoff_read_ctx,
  input  logic [1:0] backoff_read_target,
`endif
  input  logic clk
);
  logic scan_en;
  logic resid_done;
  logic resid_done_ctx;
  logic res_valid;
  logic res_ctx;
  logic [63:0] res_beat0;
  logic [63:0] res_beat1;
  logic [63:0] res_beat2;
  logic [63:0] res_beat3;
  logic [63:0] res_beat4;
`ifdef ECO1
  logic [11:0] backoff_read_step;
`endif

  assign scan_en = 1'b0;

  order_test u (.*);

  // Every bank is open exactly on its old load condition. The high bits of the candidates hold through a
  // half-step write, and the low bits of one target take the half step of that target alone.
  logic [1:0] amplitude_here;

  for (genvar c = 0; c < 2; c++) begin : g_context
    assign amplitude_here[c] = amp_out_valid && !amp_out_flagged && amp_out_ctx == 1'(c);

    always_comb begin
      assert (u.g_candidate[c].u_high_gate.enable == amplitude_here[c]);
      assert (u.g_kept[c].u_kept_gate.enable == (u.test_valid && u.accept && u.test_ctx == 1'(c)));
      assert (u.g_limit[c].u_limit_gate.enable == (u.sum_valid && u.sum_accept && u.sum_ctx == 1'(c)));
      assert (u.g_detection[c].u_detection_gate.enable == (detect_done && detect_done_ctx == 1'(c)));
    end

    for (genvar t = 0; t < 3; t++) begin : g_target
      always_comb begin
`ifdef ECO1
        assert (u.g_candidate[c].g_target[t].u_low_gate.enable
                == (amplitude_here[c]
                    || (backoff_write && backoff_write_ctx == 1'(c) && backoff_write_target == 2'(t))));
`else
        assert (u.g_candidate[c].g_target[t].u_low_gate.enable == amplitude_here[c]);
`endif
      end
    end
  end

  // Each stage of the limit product loads behind a valid entry. Its registers loaded on every edge before,
  // so a wider gate would not change what is read.
  always_comb begin
    if (resid_valid || u.test_valid || u.product_valid || u.low_valid) assert (u.u_pipeline_gate.enable);
  end

  // idle
  logic arrival;
  logic settled;

`ifdef ECO1
  assign arrival = resid_valid || amp_out_valid || detect_done || backoff_write;
`else
  assign arrival = resid_valid || amp_out_valid || detect_done;
`endif

  quiet_cycles #(.LIMIT(4)) u_quiet (.clk(clk), .rst(rst), .arrival(arrival), .settled(settled));

  for (genvar c = 0; c < 2; c++) begin : g_idle
    always_comb begin
      if (settled) begin
        assert (!u.g_candidate[c].u_high_gate.enable);
        assert (!u.g_candidate[c].g_target[0].u_low_gate.enable);
        assert (!u.g_candidate[c].g_target[1].u_low_gate.enable);
        assert (!u.g_candidate[c].g_target[2].u_low_gate.enable);
        assert (!u.g_kept[c].u_kept_gate.enable);
        assert (!u.g_limit[c].u_limit_gate.enable);
        assert (!u.g_detection[c].u_detection_gate.enable);
      end
    end
  end

  always_comb begin
    if (settled) assert (!u.u_pipeline_gate.enable);
  end
endmodule

module formatter_gates
(
  input  logic rst,
  input  logic res_valid,
  input  logic res_ctx,
  input  logic [63:0] res_beat0,
  input  logic [63:0] res_beat1,
  input  logic [63:0] res_beat2,
  input  logic [63:0] res_beat3,
  input  logic [63:0] res_beat4,
  input  logic m_axis_tready,
  input  logic clk
);
  logic scan_en;
  logic res_ready;
  logic result_taken;
  logic result_taken_ctx;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;

  assign scan_en = 1'b0;

  formatter u (.*);

  always_comb begin
    assert (u.u_buffer_gate.enable == (res_valid && res_ready));
    assert (u.u_skid_gate.enable == (!u.output_free && u.send_valid && u.send_ready));
    assert (u.u_output_gate.enable == (rst || (u.output_free && (u.skid_valid || u.send_valid))));
  end

  // idle: no result offered, and the last beat of the last one has left
  always_comb begin
    if (!rst && !res_valid && !u.buffer_full && !u.skid_valid)
      assert (!u.u_buffer_gate.enable && !u.u_skid_gate.enable && !u.u_output_gate.enable);
  end
endmodule

module sequencer_gates
  import aoa_pkg::*;
(
  input  logic rst,
  input  logic fifo_valid,
  input  logic [80:0] fifo_entry,
  input  logic params_ready,
  input  logic params_ready_ctx,
  input  logic step_done,
  input  logic step_done_ctx,
  input  logic step_done_converged,
  input  logic step_done_flagged,
  input  logic eval_done,
  input  logic eval_done_ctx,
  input  logic eval_done_flagged,
  input  logic resid_done,
  input  logic resid_done_ctx,
  input  logic result_taken,
  input  logic result_taken_ctx,
  input  logic lane_table_first,
  input  logic lane_mac_last,
  input  logic clk
);
  logic scan_en;
  logic fifo_pop;
  logic [1:0] core_busy;
  logic cmd_valid;
  logic cmd_ctx;
  logic [2:0] cmd_type;
  logic [1:0] cmd_j;
  logic [1:0] cmd_k;
  logic [4:0] cmd_m;
  logic cmd_slot;
  logic tag_valid;
  logic [12:0] tag;
  logic cal_valid;
  logic [2:0] cal_lane;
  logic [1:0] cal_macro;
  logic [7:0] cal_addr;
  logic [63:0] cal_data;
  logic [15:0] cfg_tol;
  logic [20:0] cfg_rho;
  logic ctx_start;
  logic ctx_start_ctx;
  logic [23:0] ctx_start_bins;
  logic order_start;
  logic order_start_ctx;
  logic [1:0] order_start_k;
  logic order_start_prev_valid;
  logic detect_done;
  logic detect_done_ctx;
  logic detect_done_malformed;
  logic [11:0] detect_done_range;
  logic [11:0] detect_done_doppler;
  logic [1:0] detect_done_bins;
  logic [8:0] detect_done_iterations;
  logic [2:0] detect_done_flags;

  assign scan_en = 1'b0;

  sequencer u (.*);

  always_comb begin
    assert (u.u_write_gate.enable == u.apply_write);
    assert (u.u_start_gate.enable == (u.start_grant != 2'b00));
    assert (u.u_report_gate.enable == (u.report_grant != 2'b00));
    assert (u.u_context0.u_descriptor_gate.enable == u.u_context0.take);
    assert (u.u_context1.u_descriptor_gate.enable == u.u_context1.take);
    assert (u.u_issue.u_command_gate.enable == u.u_issue.run);
    assert (u.u_config.u_cal_gate.enable == u.u_config.decode_valid);
`ifdef ECO2
    // ECO 2's excluded-channel write takes both stages, with the decode stage's valid bit
    assert (u.u_config.u_decode_gate.enable
            == (u.u_config.write_valid && (u.u_config.is_calibration || u.u_config.is_excluded)));
`else
    assert (u.u_config.u_decode_gate.enable == (u.u_config.write_valid && u.u_config.is_calibration));
`endif
  end

  // Idle: both contexts free, no entry in the FIFO and the pass walker stopped for a few cycles. The walker
  // stops at the end of the phase that it runs, since a phase is a fixed list of passes. Every gate is then
  // closed, and no command, start, report or write leaves.
  logic settled;

  quiet_cycles #(.LIMIT(4)) u_quiet (.clk(clk), .rst(rst), .arrival(fifo_valid || u.u_issue.run), .settled(settled));

  always_comb begin
    if (settled && !u.u_context0.active && !u.u_context1.active) begin
      assert (!u.u_write_gate.enable && !u.u_start_gate.enable && !u.u_report_gate.enable);
      assert (!u.u_context0.u_descriptor_gate.enable && !u.u_context1.u_descriptor_gate.enable);
      assert (!u.u_issue.u_command_gate.enable);
      assert (!u.u_config.u_decode_gate.enable && !u.u_config.u_cal_gate.enable);
      assert (!cmd_valid && !tag_valid && !cal_valid && !ctx_start && !order_start && !detect_done);
    end
  end
endmodule

module fifo_gates
(
  input  logic wr_end_reset,
  input  logic wr_valid,
  input  logic [80:0] wr_entry,
  input  logic rd_end_reset,
  input  logic rd_pop,
  input  logic in_clk,
  input  logic core_clk
);
  logic scan_en;
  logic wr_ready;
  logic wr_live;
  logic rd_valid;
  logic [80:0] rd_entry;

  assign scan_en = 1'b0;

  crossing_gray_fifo #(.WIDTH(81)) u (.*);

  // An entry's gate is open exactly when a write is accepted into it, and never without a write.
  for (genvar e = 0; e < 8; e++) begin : g_entry
    always_comb begin
      assert (u.g_entry[e].u_entry_gate.enable == (u.wr_accept && u.wr_binary[2:0] == 3'(e)));
      if (!wr_valid) assert (!u.g_entry[e].u_entry_gate.enable);
    end
  end
endmodule

module reduction_gates
(
  input  logic rst,
  input  logic [5:0] acc_valid,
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
  input  logic tag_valid,
  input  logic [12:0] tag,
  input  logic clk
);
  logic scan_en;
  logic prod_valid;
  logic [12:0] prod_tag;
  logic [20:0] prod_re;
  logic [20:0] prod_im;

  assign scan_en = 1'b0;

  reduction u (.*);

  // Every bank was already behind the unit gate, so it loads on edges on which both are open.
  logic unit_open;

  assign unit_open = u.u_clock_gate.enable;

  always_comb begin
    assert ((unit_open && u.u_capture_gate.enable) == (unit_open && acc_valid[0]));
    assert ((unit_open && u.u_partial_gate.enable) == (unit_open && u.stage_valid[0]));
    assert ((unit_open && u.u_total_gate.enable) == (unit_open && u.stage_valid[1]));
  end

  // idle: no pass started and no lane sum for a few cycles
  logic settled;

  quiet_cycles #(.LIMIT(8)) u_quiet (.clk(clk), .rst(rst), .arrival(tag_valid || acc_valid != 6'd0),
                                     .settled(settled));

  always_comb begin
    if (settled) assert (!unit_open && !prod_valid);
  end
endmodule

module solver_gates
(
  input  logic rst,
  input  logic prod_valid,
  input  logic [12:0] prod_tag,
  input  logic [20:0] prod_re,
  input  logic [20:0] prod_im,
  input  logic clk
);
  logic scan_en;
  logic step_valid;
  logic step_ctx;
  logic step_flagged;
  logic [20:0] step_du0;
  logic [20:0] step_du1;
  logic [20:0] step_du2;
  logic amp_out_valid;
  logic amp_out_ctx;
  logic amp_out_flagged;
  logic [20:0] amp_out_s0re;
  logic [20:0] amp_out_s0im;
  logic [20:0] amp_out_s1re;
  logic [20:0] amp_out_s1im;
  logic [20:0] amp_out_s2re;
  logic [20:0] amp_out_s2im;
  logic resid_valid;
  logic resid_ctx;
  logic [20:0] resid_value;
`ifdef ECO1
  logic amp_iteration_valid;
  logic amp_send_ctx;
  logic check_valid;
  logic check_ctx;
  logic check_rise;
`endif

  assign scan_en = 1'b0;

  solver u (.*);

  logic unit_open;

  assign unit_open = u.u_clock_gate.enable;

  for (genvar r = 0; r < 64; r++) begin : g_register
    always_comb begin
      assert ((unit_open && u.g_register[r].u_register_gate.enable)
              == (unit_open && u.write_enable && !u.write_address[6] && u.write_address[5:0] == 6'(r)));
    end
  end

endmodule

module params_gates
(
  input  logic prm_valid,
  input  logic prm_ctx,
  input  logic [1:0] prm_target,
  input  logic [15:0] prm_u,
  input  logic [16:0] prm_sin,
  input  logic [12:0] prm_cos,
  input  logic amp_valid,
  input  logic amp_ctx,
  input  logic [1:0] amp_target,
  input  logic [13:0] amp_re,
  input  logic [13:0] amp_im,
  input  logic [5:0] amp_shift,
  input  logic phase_ctx,
  input  logic [1:0] phase_target,
  input  logic table_ctx,
  input  logic [1:0] table_target,
  input  logic fraction_ctx,
  input  logic [1:0] fraction_target,
  input  logic kappa_ctx,
  input  logic [1:0] kappa_target,
  input  logic amplitude_ctx,
  input  logic [1:0] amplitude_target,
  input  logic clk
);
  logic scan_en;
  logic signed [16:0] sine;
  logic [4:0] interval;
  logic [10:0] fraction;
  logic [12:0] cosine;
  logic signed [13:0] amplitude_re;
  logic signed [13:0] amplitude_im;
  logic [5:0] amplitude_shift;

  assign scan_en = 1'b0;

  lane_params u (.*);

  // Target 3 has no entry, so its writes, which the RTL without the gates dropped too, need no gate.
  for (genvar c = 0; c < 2; c++) begin : g_context
    for (genvar t = 0; t < 3; t++) begin : g_target
      always_comb begin
        assert (u.g_context[c].g_target[t].u_parameter_gate.enable
                == (prm_valid && prm_ctx == 1'(c) && prm_target == 2'(t)));
        assert (u.g_context[c].g_target[t].u_amplitude_gate.enable
                == (amp_valid && amp_ctx == 1'(c) && amp_target == 2'(t)));
      end
    end
  end
endmodule

module mac_gates
(
  input  logic rst,
  input  logic valid,
  input  logic [2:0] kind,
  input  logic same_target,
  input  logic first_target,
  input  logic first_channel,
  input  logic last_channel,
  input  logic signed [15:0] element_re,
  input  logic signed [15:0] element_im,
  input  logic signed [15:0] derivative_re,
  input  logic signed [15:0] derivative_im,
  input  logic [31:0] sample,
  input  logic [63:0] steering,
  input  logic signed [13:0] amplitude_re,
  input  logic signed [13:0] amplitude_im,
  input  logic [5:0] amplitude_shift,
  input  logic clk
);
  logic scan_en;
  logic acc_valid;
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;
  logic residual_valid;
  logic [31:0] residual;

  assign scan_en = 1'b0;

  lane_mac u (.*);

  always_comb begin
    assert (u.u_sum_gate.enable == (u.valid_p && u.accumulate_p && u.last_p));
  end
endmodule

module ingress_gates
(
  input  logic rst,
  input  logic [127:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  input  logic fifo_wr_ready,
  input  logic [1:0] core_busy_sync,
  input  logic core_in_reset_sync,
  input  logic status_fresh,
  input  logic clk
);
  logic scan_en;
  logic s_axis_tready;
  logic [5:0] snap_we;
  logic [5:0] snap_addr0;
  logic [5:0] snap_addr1;
  logic [5:0] snap_addr2;
  logic [5:0] snap_addr3;
  logic [5:0] snap_addr4;
  logic [5:0] snap_addr5;
  logic [31:0] snap_data0;
  logic [31:0] snap_data1;
  logic [31:0] snap_data2;
  logic [31:0] snap_data3;
  logic [31:0] snap_data4;
  logic [31:0] snap_data5;
  logic fifo_wr_valid;
  logic [80:0] fifo_wr_entry;

  assign scan_en = 1'b0;

  ingress u (.*);

  // The ingress's write and entry registers were already behind the datapath gate. State 1 is PARSE_DETECTION.
  logic unit_open;

  assign unit_open = u.u_clock_gate.enable;

  always_comb begin
    assert ((unit_open && u.u_entry_gate.enable) == (unit_open && u.consume && (u.push_write || u.push_descriptor)));
    assert ((unit_open && u.u_write_gate.enable) == (unit_open && u.consume && u.state == 2'd1));
  end

  // idle: no beat held
  always_comb begin
    if (!rst && !u.head_valid) assert (!unit_open && !u.u_entry_gate.enable && !u.u_write_gate.enable);
  end
endmodule

// The lane's activity gate: open whenever a stage of the channel pipeline holds a command, so that no command
// stops in the pipeline once the commands behind it end. The pipeline's stages are read through the lane's
// channel view, which gives each stage as a true value whichever way it is held.
module lane_activity_gate
  import aoa_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               in_clk,
  input  logic [2:0]         lane_index,
  input  logic [1:0]         scan_in,
  input  logic               cmd_valid,
  input  logic               cmd_ctx,
  input  logic [2:0]         cmd_type,
  input  logic [1:0]         cmd_j,
  input  logic [1:0]         cmd_k,
  input  logic [4:0]         cmd_m,
  input  logic               cmd_slot,
  input  logic               prm_valid,
  input  logic               prm_ctx,
  input  logic [1:0]         prm_target,
  input  logic [15:0]        prm_u,
  input  logic [16:0]        prm_sin,
  input  logic [12:0]        prm_cos,
  input  logic               amp_valid,
  input  logic               amp_ctx,
  input  logic [1:0]         amp_target,
  input  logic [13:0]        amp_re,
  input  logic [13:0]        amp_im,
  input  logic [5:0]         amp_shift,
  input  logic               cal_valid,
  input  logic [2:0]         cal_lane,
  input  logic [1:0]         cal_macro,
  input  logic [7:0]         cal_addr,
  input  logic [63:0]        cal_data,
  input  logic               snap_we,
  input  logic [5:0]         snap_addr,
  input  logic [31:0]        snap_data
);
  logic               scan_en;
  logic [1:0]         scan_out;
  logic               acc_valid;
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;
  logic               table_first;
  logic               mac_last;

  assign scan_en = 1'b0;

  lane u (.*);

  // Every stage counts, in every state, so the proof needs no reset.
  always_comb begin
    for (int n = 1; n <= 21; n++) begin
      assert (!u.channel[n].valid || u.clock_enable);
    end
  end
endmodule
