// Core sequencer: two detection contexts sharing the lanes
//
// Descriptors and register writes come from the crossing FIFO in stream order. A descriptor goes to a free
// context, and a register write waits at the FIFO head until no detection is held in either context, so a
// write applies exactly to the detections behind it. The contexts take the lanes in turn, one phase at a time,
// and report in the order their descriptors arrived.
module sequencer
  import aoa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // crossing
  input  logic        fifo_valid,
  input  logic [80:0] fifo_entry,
  output logic        fifo_pop,
  output logic [1:0]  core_busy,

  // lanes
  output logic        cmd_valid,
  output logic        cmd_ctx,
  output logic [2:0]  cmd_type,
  output logic [1:0]  cmd_j,
  output logic [1:0]  cmd_k,
  output logic [4:0]  cmd_m,
  output logic        cmd_slot,
  output logic        tag_valid,
  output logic [12:0] tag,
  output logic        cal_valid,
  output logic [2:0]  cal_lane,
  output logic [1:0]  cal_macro,
  output logic [7:0]  cal_addr,
  output logic [63:0] cal_data,

  // settings
  output logic [15:0] cfg_tol,
  output logic [20:0] cfg_rho,

  // angle update
  output logic        ctx_start,
  output logic        ctx_start_ctx,
  output logic [23:0] ctx_start_bins,
  output logic        order_start,
  output logic        order_start_ctx,
  output logic [1:0]  order_start_k,
  output logic        order_start_prev_valid,
  input  logic        params_ready,
  input  logic        params_ready_ctx,
  input  logic        step_done,
  input  logic        step_done_ctx,
  input  logic        step_done_converged,
  input  logic        step_done_flagged,
  input  logic        eval_done,
  input  logic        eval_done_ctx,
  input  logic        eval_done_flagged,

  // order test and formatter
  input  logic        resid_done,
  input  logic        resid_done_ctx,
  output logic        detect_done,
  output logic        detect_done_ctx,
  output logic        detect_done_malformed,
  output logic [11:0] detect_done_range,
  output logic [11:0] detect_done_doppler,
  output logic [1:0]  detect_done_bins,
  output logic [8:0]  detect_done_iterations,
  output logic [2:0]  detect_done_flags,
  input  logic        result_taken,
  input  logic        result_taken_ctx,

  // loop latency check
  input  logic        lane_table_first,
  input  logic        lane_mac_last
);

  // FIFO head
  logic        head_is_write;
  logic [1:0]  context_active;
  logic [1:0]  context_unreported;
  logic [1:0]  context_fitting;
  logic        take;
  logic        take_ctx;
  logic        apply_write;

  assign head_is_write = fifo_entry[80];
  assign take = fifo_valid & ~head_is_write & ~(context_active[0] & context_active[1]);
  assign take_ctx = context_active[0];
  assign apply_write = fifo_valid & head_is_write & ~context_active[0] & ~context_active[1];
  assign fifo_pop = take | apply_write;

  // register writes
  logic        write_valid;
  logic [15:0] write_address;
  logic [2:0]  cfg_cap;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= apply_write;
    end
  end

  // The write's data is held as its complement, which the configuration's stages take without an inverter.
  logic [63:0] write_data_n;
  logic        write_clk;

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (apply_write),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= fifo_entry[79:64];
    write_data_n <= ~fifo_entry[63:0];
  end

  sequencer_config u_config (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_address(write_address),
    .write_data_n (write_data_n),
    .cal_valid    (cal_valid),
    .cal_lane     (cal_lane),
    .cal_macro    (cal_macro),
    .cal_addr     (cal_addr),
    .cal_data     (cal_data),
    .cfg_tol      (cfg_tol),
    .cfg_cap      (cfg_cap),
    .cfg_rho      (cfg_rho)
  );

  // contexts
  logic [1:0]  start_request;
  logic [1:0]  start_first_order;
  logic [1:0]  start_order [2];
  logic [1:0]  start_prev_valid;
  logic [1:0]  start_grant;
  logic [1:0]  phase_request;
  logic [1:0]  phase [2];
  logic [1:0]  order [2];
  logic [1:0]  phase_grant;
  logic [1:0]  report_request;
  logic [1:0]  report_grant;
  logic [1:0]  slot;
  logic [1:0]  malformed;
  logic [11:0] range_bin [2];
  logic [11:0] doppler_bin [2];
  logic [1:0]  bin_count [2];
  logic [23:0] coarse_bins [2];
  logic [8:0]  iterations [2];
  logic [2:0]  flags [2];

  sequencer_context u_context0 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .take             (take & ~take_ctx),
    .take_slot        (fifo_entry[51]),
    .take_malformed   (fifo_entry[50]),
    .take_range       (fifo_entry[49:38]),
    .take_doppler     (fifo_entry[37:26]),
    .take_bin_count   (fifo_entry[25:24]),
    .take_bins        (fifo_entry[23:0]),
    .take_behind_other(context_unreported[1]),
    .cfg_cap          (cfg_cap),
    .start_request    (start_request[0]),
    .start_first_order(start_first_order[0]),
    .start_order      (start_order[0]),
    .start_prev_valid (start_prev_valid[0]),
    .start_grant      (start_grant[0]),
    .params_ready     (params_ready & ~params_ready_ctx),
    .phase_request    (phase_request[0]),
    .phase            (phase[0]),
    .order            (order[0]),
    .phase_grant      (phase_grant[0]),
    .step_done        (step_done & ~step_done_ctx),
    .step_converged   (step_done_converged),
    .step_flagged     (step_done_flagged),
    .eval_done        (eval_done & ~eval_done_ctx),
    .eval_flagged     (eval_done_flagged),
    .resid_done       (resid_done & ~resid_done_ctx),
    .other_reported   (report_grant[1]),
    .report_request   (report_request[0]),
    .report_grant     (report_grant[0]),
    .result_taken     (result_taken & ~result_taken_ctx),
    .active           (context_active[0]),
    .fitting          (context_fitting[0]),
    .unreported       (context_unreported[0]),
    .slot             (slot[0]),
    .malformed        (malformed[0]),
    .range_bin        (range_bin[0]),
    .doppler_bin      (doppler_bin[0]),
    .bin_count        (bin_count[0]),
    .coarse_bins      (coarse_bins[0]),
    .iterations       (iterations[0]),
    .flags            (flags[0])
  );

  sequencer_context u_context1 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .take             (take & take_ctx),
    .take_slot        (fifo_entry[51]),
    .take_malformed   (fifo_entry[50]),
    .take_range       (fifo_entry[49:38]),
    .take_doppler     (fifo_entry[37:26]),
    .take_bin_count   (fifo_entry[25:24]),
    .take_bins        (fifo_entry[23:0]),
    .take_behind_other(context_unreported[0]),
    .cfg_cap          (cfg_cap),
    .start_request    (start_request[1]),
    .start_first_order(start_first_order[1]),
    .start_order      (start_order[1]),
    .start_prev_valid (start_prev_valid[1]),
    .start_grant      (start_grant[1]),
    .params_ready     (params_ready & params_ready_ctx),
    .phase_request    (phase_request[1]),
    .phase            (phase[1]),
    .order            (order[1]),
    .phase_grant      (phase_grant[1]),
    .step_done        (step_done & step_done_ctx),
    .step_converged   (step_done_converged),
    .step_flagged     (step_done_flagged),
    .eval_done        (eval_done & eval_done_ctx),
    .eval_flagged     (eval_done_flagged),
    .resid_done       (resid_done & resid_done_ctx),
    .other_reported   (report_grant[0]),
    .report_request   (report_request[1]),
    .report_grant     (report_grant[1]),
    .result_taken     (result_taken & result_taken_ctx),
    .active           (context_active[1]),
    .fitting          (context_fitting[1]),
    .unreported       (context_unreported[1]),
    .slot             (slot[1]),
    .malformed        (malformed[1]),
    .range_bin        (range_bin[1]),
    .doppler_bin      (doppler_bin[1]),
    .bin_count        (bin_count[1]),
    .coarse_bins      (coarse_bins[1]),
    .iterations       (iterations[1]),
    .flags            (flags[1])
  );

  // slot status
  always_ff @(posedge clk) begin
    if (rst) begin
      core_busy <= 2'b00;
    end else begin
      core_busy[0] <= (context_active[0] & ~slot[0]) | (context_active[1] & ~slot[1]);
      core_busy[1] <= (context_active[0] & slot[0]) | (context_active[1] & slot[1]);
    end
  end

  // angle loads, one a cycle
  logic start_pick;

  assign start_pick = ~start_request[0];
  assign start_grant = {start_request[1] & start_pick, start_request[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_start <= 1'b0;
      order_start <= 1'b0;
    end else begin
      ctx_start <= |start_grant & start_first_order[start_pick];
      order_start <= |start_grant & ~start_first_order[start_pick];
    end
  end

  // The bins and the result's range and Doppler bins are held as complements, which the flip-flops' inverted
  // outputs hand on as true values.
  logic [23:0] ctx_start_bins_n;
  logic [11:0] detect_done_range_n;
  logic [11:0] detect_done_doppler_n;
  logic        start_clk;

  assign ctx_start_bins = ~ctx_start_bins_n;
  assign detect_done_range = ~detect_done_range_n;
  assign detect_done_doppler = ~detect_done_doppler_n;

  clock_gate u_start_gate (
    .clk        (clk),
    .enable     (|start_grant),
    .test_enable(scan_en),
    .gated_clk  (start_clk)
  );

  always_ff @(posedge start_clk) begin
    ctx_start_ctx <= start_pick;
    ctx_start_bins_n <= ~coarse_bins[start_pick];
    order_start_ctx <= start_pick;
    order_start_k <= start_order[start_pick];
    order_start_prev_valid <= start_prev_valid[start_pick];
  end

  // lanes, one phase at a time, alternating between ready contexts
  logic issue_busy;
  logic issue_phase_end;
  logic issue_phase_end_ctx;
  logic issue_pick;
  logic last_issue_ctx;

  assign issue_pick = (phase_request[0] & phase_request[1]) ? ~last_issue_ctx : phase_request[1];
  assign phase_grant = issue_busy ? 2'b00 : {phase_request[1] & issue_pick, phase_request[0] & ~issue_pick};

  always_ff @(posedge clk) begin
    if (rst) begin
      last_issue_ctx <= 1'b1;
    end else if (|phase_grant) begin
      last_issue_ctx <= issue_pick;
    end
  end

  sequencer_issue u_issue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (|phase_grant),
    .start_ctx  (issue_pick),
    .start_slot (slot[issue_pick]),
    .start_phase(phase[issue_pick]),
    .start_order(order[issue_pick]),
    .busy       (issue_busy),
    .phase_end  (issue_phase_end),
    .phase_end_ctx(issue_phase_end_ctx),
    .cmd_valid  (cmd_valid),
    .cmd_ctx    (cmd_ctx),
    .cmd_type   (cmd_type),
    .cmd_j      (cmd_j),
    .cmd_k      (cmd_k),
    .cmd_m      (cmd_m),
    .cmd_slot   (cmd_slot),
    .tag_valid  (tag_valid),
    .tag        (tag)
  );

  // reports in input order
  logic report_pick;

  assign report_pick = ~report_request[0];
  assign report_grant = {report_request[1] & report_pick, report_request[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      detect_done <= 1'b0;
    end else begin
      detect_done <= |report_grant;
    end
  end

  logic report_clk;

  clock_gate u_report_gate (
    .clk        (clk),
    .enable     (|report_grant),
    .test_enable(scan_en),
    .gated_clk  (report_clk)
  );

  always_ff @(posedge report_clk) begin
    detect_done_ctx <= report_pick;
    detect_done_malformed <= malformed[report_pick];
    detect_done_range_n <= ~range_bin[report_pick];
    detect_done_doppler_n <= ~doppler_bin[report_pick];
    detect_done_bins <= bin_count[report_pick];
    detect_done_iterations <= iterations[report_pick];
    detect_done_flags <= flags[report_pick];
  end

  // Loop latency check. When the lanes drain after the last pass of a phase of context c, that is at the
  // lane_mac_last that leaves no product pass outstanding while the last command issued belongs to that pass,
  // lane_table_first must follow within LOOP_BUDGET cycles of that lane_mac_last. The check is dropped when a
  // command of the other context is issued first (the lanes were not free) or when c has no further phase.
  logic [2:0] outstanding;
  logic       final_issued;
  logic       final_ctx;
  logic       loop_timing;
  logic       loop_ctx;
  logic [7:0] loop_count;
  logic       lanes_drained;

  assign lanes_drained = lane_mac_last & (outstanding == 3'd1) & ~tag_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {2'd0, tag_valid} - {2'd0, lane_mac_last};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (|phase_grant)) begin
      final_issued <= 1'b0;
    end else if (issue_phase_end) begin
      final_issued <= 1'b1;
      final_ctx <= issue_phase_end_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_timing <= 1'b0;
    end else if (lanes_drained && final_issued) begin
      loop_timing <= 1'b1;
      loop_ctx <= final_ctx;
      loop_count <= 8'd1;
    end else if (loop_timing) begin
      loop_count <= loop_count + 8'd1;
      if (lane_table_first || (|phase_grant && issue_pick != loop_ctx) || !context_fitting[loop_ctx]) begin
        loop_timing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(loop_timing && loop_count > 8'(LOOP_BUDGET)))
      else $error("context %0d: %0d cycles from the last accumulate to the next table read", loop_ctx, loop_count);
      assert (!(report_request[0] && report_request[1]))
      else $error("both contexts ready to report at once");
      assert (!(lane_mac_last && outstanding == 3'd0))
      else $error("last accumulate with no product pass outstanding");
    end
  end

endmodule
