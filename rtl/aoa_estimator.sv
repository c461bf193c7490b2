// Angle-of-arrival estimator
//
// The ingress writes each detection's snapshot into the six lanes on in_clk and passes a descriptor across the
// crossing. On core_clk the sequencer runs two detections through the lanes, whose sums are added by the
// reduction and solved by the solver, and the angle update sends new angles back to the lanes. The order test
// keeps the best order of each detection and the formatter sends its result packet.
module aoa_estimator
  import aoa_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         in_clk,
  input  logic         in_rst_n,

  // ingress stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // result stream
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // test
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched in the layout flow, which rewires these ports.
  assign scan_out = '0;

  // resets
  logic core_rst;
  logic in_rst;

  reset_sync u_core_reset_sync (
    .clk     (core_clk),
    .rst_n_in(core_rst_n),
    .rst_out (core_rst)
  );

  reset_sync u_in_reset_sync (
    .clk     (in_clk),
    .rst_n_in(in_rst_n),
    .rst_out (in_rst)
  );

  // ingress
  logic [5:0]  snap_we;
  logic [5:0]  snap_addr [LANES];
  logic [31:0] snap_data [LANES];
  logic        fifo_wr_valid;
  logic [80:0] fifo_wr_entry;
  logic        fifo_wr_ready;
  logic [1:0]  core_busy_sync;
  logic        core_in_reset_sync;
  logic        status_fresh;

  ingress u_ingress (
    .clk               (in_clk),
    .rst               (in_rst),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .snap_we           (snap_we),
    .snap_addr0        (snap_addr[0]),
    .snap_addr1        (snap_addr[1]),
    .snap_addr2        (snap_addr[2]),
    .snap_addr3        (snap_addr[3]),
    .snap_addr4        (snap_addr[4]),
    .snap_addr5        (snap_addr[5]),
    .snap_data0        (snap_data[0]),
    .snap_data1        (snap_data[1]),
    .snap_data2        (snap_data[2]),
    .snap_data3        (snap_data[3]),
    .snap_data4        (snap_data[4]),
    .snap_data5        (snap_data[5]),
    .fifo_wr_valid     (fifo_wr_valid),
    .fifo_wr_entry     (fifo_wr_entry),
    .fifo_wr_ready     (fifo_wr_ready),
    .core_busy_sync    (core_busy_sync),
    .core_in_reset_sync(core_in_reset_sync),
    .status_fresh      (status_fresh)
  );

  // crossing
  logic        fifo_valid;
  logic [80:0] fifo_entry;
  logic        fifo_pop;
  logic [1:0]  core_busy;

  crossing u_crossing (
    .in_clk            (in_clk),
    .in_rst_n          (in_rst_n),
    .in_rst            (in_rst),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .fifo_wr_valid     (fifo_wr_valid),
    .fifo_wr_entry     (fifo_wr_entry),
    .fifo_wr_ready     (fifo_wr_ready),
    .core_busy_sync    (core_busy_sync),
    .core_in_reset_sync(core_in_reset_sync),
    .status_fresh      (status_fresh),
    .fifo_valid        (fifo_valid),
    .fifo_entry        (fifo_entry),
    .fifo_pop          (fifo_pop),
    .core_busy         (core_busy)
  );

  // sequencer
  logic        cmd_valid;
  logic        cmd_ctx;
  logic [2:0]  cmd_type;
  logic [1:0]  cmd_j;
  logic [1:0]  cmd_k;
  logic [4:0]  cmd_m;
  logic        cmd_slot;
  logic        tag_valid;
  logic [12:0] tag;
  logic        cal_valid;
  logic [2:0]  cal_lane;
  logic [1:0]  cal_macro;
  logic [7:0]  cal_addr;
  logic [63:0] cal_data;
  logic [15:0] cfg_tol;
  logic [20:0] cfg_rho;
  logic        ctx_start;
  logic        ctx_start_ctx;
  logic [23:0] ctx_start_bins;
  logic        order_start;
  logic        order_start_ctx;
  logic [1:0]  order_start_k;
  logic        order_start_prev_valid;
  logic        params_ready;
  logic        params_ready_ctx;
  logic        step_done;
  logic        step_done_ctx;
  logic        step_done_converged;
  logic        step_done_flagged;
  logic        eval_done;
  logic        eval_done_ctx;
  logic        eval_done_flagged;
  logic        resid_done;
  logic        resid_done_ctx;
  logic        detect_done;
  logic        detect_done_ctx;
  logic        detect_done_malformed;
  logic [11:0] detect_done_range;
  logic [11:0] detect_done_doppler;
  logic [1:0]  detect_done_bins;
  logic [8:0]  detect_done_iterations;
  logic [2:0]  detect_done_flags;
  logic        result_taken;
  logic        result_taken_ctx;
  logic [5:0]  table_first;
  logic [5:0]  mac_last;

  sequencer u_sequencer (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .scan_en               (scan_en),
    .fifo_valid            (fifo_valid),
    .fifo_entry            (fifo_entry),
    .fifo_pop              (fifo_pop),
    .core_busy             (core_busy),
    .cmd_valid             (cmd_valid),
    .cmd_ctx               (cmd_ctx),
    .cmd_type              (cmd_type),
    .cmd_j                 (cmd_j),
    .cmd_k                 (cmd_k),
    .cmd_m                 (cmd_m),
    .cmd_slot              (cmd_slot),
    .tag_valid             (tag_valid),
    .tag                   (tag),
    .cal_valid             (cal_valid),
    .cal_lane              (cal_lane),
    .cal_macro             (cal_macro),
    .cal_addr              (cal_addr),
    .cal_data              (cal_data),
    .cfg_tol               (cfg_tol),
    .cfg_rho               (cfg_rho),
    .ctx_start             (ctx_start),
    .ctx_start_ctx         (ctx_start_ctx),
    .ctx_start_bins        (ctx_start_bins),
    .order_start           (order_start),
    .order_start_ctx       (order_start_ctx),
    .order_start_k         (order_start_k),
    .order_start_prev_valid(order_start_prev_valid),
    .params_ready          (params_ready),
    .params_ready_ctx      (params_ready_ctx),
    .step_done             (step_done),
    .step_done_ctx         (step_done_ctx),
    .step_done_converged   (step_done_converged),
    .step_done_flagged     (step_done_flagged),
    .eval_done             (eval_done),
    .eval_done_ctx         (eval_done_ctx),
    .eval_done_flagged     (eval_done_flagged),
    .resid_done            (resid_done),
    .resid_done_ctx        (resid_done_ctx),
    .detect_done           (detect_done),
    .detect_done_ctx       (detect_done_ctx),
    .detect_done_malformed (detect_done_malformed),
    .detect_done_range     (detect_done_range),
    .detect_done_doppler   (detect_done_doppler),
    .detect_done_bins      (detect_done_bins),
    .detect_done_iterations(detect_done_iterations),
    .detect_done_flags     (detect_done_flags),
    .result_taken          (result_taken),
    .result_taken_ctx      (result_taken_ctx),
    .lane_table_first      (table_first[0]),
    .lane_mac_last         (mac_last[0])
  );

  // lane parameters from the angle update
  logic        prm_valid;
  logic        prm_ctx;
  logic [1:0]  prm_target;
  logic [15:0] prm_u;
  logic [16:0] prm_sin;
  // The angle update never sends a cosine term above 6738, so the lanes take
  // its low 13 bits.
  logic [15:0] prm_cos;
  logic        amp_valid;
  logic        amp_ctx;
  logic [1:0]  amp_target;
  logic [13:0] amp_re;
  logic [13:0] amp_im;
  logic [5:0]  amp_shift;

  // lanes
  logic [5:0]  acc_valid;
  logic [39:0] acc_re [LANES];
  logic [39:0] acc_im [LANES];

  lane u_lane0 (
    .clk        (core_clk),
    .rst        (core_rst),
    .in_clk     (in_clk),
    .lane_index (3'd0),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2 * 0 + 2:2 * 0 + 1]),
    .scan_out   (),
    .cmd_valid  (cmd_valid),
    .cmd_ctx    (cmd_ctx),
    .cmd_type   (cmd_type),
    .cmd_j      (cmd_j),
    .cmd_k      (cmd_k),
    .cmd_m      (cmd_m),
    .cmd_slot   (cmd_slot),
    .prm_valid  (prm_valid),
    .prm_ctx    (prm_ctx),
    .prm_target (prm_target),
    .prm_u      (prm_u),
    .prm_sin    (prm_sin),
    .prm_cos    (prm_cos[12:0]),
    .amp_valid  (amp_valid),
    .amp_ctx    (amp_ctx),
    .amp_target (amp_target),
    .amp_re     (amp_re),
    .amp_im     (amp_im),
    .amp_shift  (amp_shift),
    .cal_valid  (cal_valid),
    .cal_lane   (cal_lane),
    .cal_macro  (cal_macro),
    .cal_addr   (cal_addr),
    .cal_data   (cal_data),
    .snap_we    (snap_we[0]),
    .snap_addr  (snap_addr[0]),
    .snap_data  (snap_data[0]),
    .acc_valid  (acc_valid[0]),
    .acc_re     (acc_re[0]),
    .acc_im     (acc_im[0]),
    .table_first(table_first[0]),
    .mac_last   (mac_last[0])
  );

  lane u_lane1 (
    .clk        (core_clk),
    .rst        (core_rst),
    .in_clk     (in_clk),
    .lane_index (3'd1),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2 * 1 + 2:2 * 1 + 1]),
    .scan_out   (),
    .cmd_valid  (cmd_valid),
    .cmd_ctx    (cmd_ctx),
    .cmd_type   (cmd_type),
    .cmd_j      (cmd_j),
    .cmd_k      (cmd_k),
    .cmd_m      (cmd_m),
    .cmd_slot   (cmd_slot),
    .prm_valid  (prm_valid),
    .prm_ctx    (prm_ctx),
    .prm_target (prm_target),
    .prm_u      (prm_u),
    .prm_sin    (prm_sin),
    .prm_cos    (prm_cos[12:0]),
    .amp_valid  (amp_valid),
    .amp_ctx    (amp_ctx),
    .amp_target (amp_target),
    .amp_re     (amp_re),
    .amp_im     (amp_im),
    .amp_shift  (amp_shift),
    .cal_valid  (cal_valid),
    .cal_lane   (cal_lane),
    .cal_macro  (cal_macro),
    .cal_addr   (cal_addr),
    .cal_data   (cal_data),
    .snap_we    (snap_we[1]),
    .snap_addr  (snap_addr[1]),
    .snap_data  (snap_data[1]),
    .acc_valid  (acc_valid[1]),
    .acc_re     (acc_re[1]),
    .acc_im     (acc_im[1]),
    .table_first(table_first[1]),
    .mac_last   (mac_last[1])
  );

  lane u_lane2 (
    .clk        (core_clk),
    .rst        (core_rst),
    .in_clk     (in_clk),
    .lane_index (3'd2),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2 * 2 + 2:2 * 2 + 1]),
    .scan_out   (),
    .cmd_valid  (cmd_valid),
    .cmd_ctx    (cmd_ctx),
    .cmd_type   (cmd_type),
    .cmd_j      (cmd_j),
    .cmd_k      (cmd_k),
    .cmd_m      (cmd_m),
    .cmd_slot   (cmd_slot),
    .prm_valid  (prm_valid),
    .prm_ctx    (prm_ctx),
    .prm_target (prm_target),
    .prm_u      (prm_u),
    .prm_sin    (prm_sin),
    .prm_cos    (prm_cos[12:0]),
    .amp_valid  (amp_valid),
    .amp_ctx    (amp_ctx),
    .amp_target (amp_target),
    .amp_re     (amp_re),
    .amp_im     (amp_im),
    .amp_shift  (amp_shift),
    .cal_valid  (cal_valid),
    .cal_lane   (cal_lane),
    .cal_macro  (cal_macro),
    .cal_addr   (cal_addr),
    .cal_data   (cal_data),
    .snap_we    (snap_we[2]),
    .snap_addr  (snap_addr[2]),
    .snap_data  (snap_data[2]),
    .acc_valid  (acc_valid[2]),
    .acc_re     (acc_re[2]),
    .acc_im     (acc_im[2]),
    .table_first(table_first[2]),
    .mac_last   (mac_last[2])
  );

  lane u_lane3 (
    .clk        (core_clk),
    .rst        (core_rst),
    .in_clk     (in_clk),
    .lane_index (3'd3),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2 * 3 + 2:2 * 3 + 1]),
    .scan_out   (),
    .cmd_valid  (cmd_valid),
    .cmd_ctx    (cmd_ctx),
    .cmd_type   (cmd_type),
    .cmd_j      (cmd_j),
    .cmd_k      (cmd_k),
    .cmd_m      (cmd_m),
    .cmd_slot   (cmd_slot),
    .prm_valid  (prm_valid),
    .prm_ctx    (prm_ctx),
    .prm_target (prm_target),
    .prm_u      (prm_u),
    .prm_sin    (prm_sin),
    .prm_cos    (prm_cos[12:0]),
    .amp_valid  (amp_valid),
    .amp_ctx    (amp_ctx),
    .amp_target (amp_target),
    .amp_re     (amp_re),
    .amp_im     (amp_im),
    .amp_shift  (amp_shift),
    .cal_valid  (cal_valid),
    .cal_lane   (cal_lane),
    .cal_macro  (cal_macro),
    .cal_addr   (cal_addr),
    .cal_data   (cal_data),
    .snap_we    (snap_we[3]),
    .snap_addr  (snap_addr[3]),
    .snap_data  (snap_data[3]),
    .acc_valid  (acc_valid[3]),
    .acc_re     (acc_re[3]),
    .acc_im     (acc_im[3]),
    .table_first(table_first[3]),
    .mac_last   (mac_last[3])
  );

  lane u_lane4 (
    .clk        (core_clk),
    .rst        (core_rst),
    .in_clk     (in_clk),
    .lane_index (3'd4),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2 * 4 + 2:2 * 4 + 1]),
    .scan_out   (),
    .cmd_valid  (cmd_valid),
    .cmd_ctx    (cmd_ctx),
    .cmd_type   (cmd_type),
    .cmd_j      (cmd_j),
    .cmd_k      (cmd_k),
    .cmd_m      (cmd_m),
    .cmd_slot   (cmd_slot),
    .prm_valid  (prm_valid),
    .prm_ctx    (prm_ctx),
    .prm_target (prm_target),
    .prm_u      (prm_u),
    .prm_sin    (prm_sin),
    .prm_cos    (prm_cos[12:0]),
    .amp_valid  (amp_valid),
    .amp_ctx    (amp_ctx),
    .amp_target (amp_target),
    .amp_re     (amp_re),
    .amp_im     (amp_im),
    .amp_shift  (amp_shift),
    .cal_valid  (cal_valid),
    .cal_lane   (cal_lane),
    .cal_macro  (cal_macro),
    .cal_addr   (cal_addr),
    .cal_data   (cal_data),
    .snap_we    (snap_we[4]),
    .snap_addr  (snap_addr[4]),
    .snap_data  (snap_data[4]),
    .acc_valid  (acc_valid[4]),
    .acc_re     (acc_re[4]),
    .acc_im     (acc_im[4]),
    .table_first(table_first[4]),
    .mac_last   (mac_last[4])
  );

  lane u_lane5 (
    .clk        (core_clk),
    .rst        (core_rst),
    .in_clk     (in_clk),
    .lane_index (3'd5),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2 * 5 + 2:2 * 5 + 1]),
    .scan_out   (),
    .cmd_valid  (cmd_valid),
    .cmd_ctx    (cmd_ctx),
    .cmd_type   (cmd_type),
    .cmd_j      (cmd_j),
    .cmd_k      (cmd_k),
    .cmd_m      (cmd_m),
    .cmd_slot   (cmd_slot),
    .prm_valid  (prm_valid),
    .prm_ctx    (prm_ctx),
    .prm_target (prm_target),
    .prm_u      (prm_u),
    .prm_sin    (prm_sin),
    .prm_cos    (prm_cos[12:0]),
    .amp_valid  (amp_valid),
    .amp_ctx    (amp_ctx),
    .amp_target (amp_target),
    .amp_re     (amp_re),
    .amp_im     (amp_im),
    .amp_shift  (amp_shift),
    .cal_valid  (cal_valid),
    .cal_lane   (cal_lane),
    .cal_macro  (cal_macro),
    .cal_addr   (cal_addr),
    .cal_data   (cal_data),
    .snap_we    (snap_we[5]),
    .snap_addr  (snap_addr[5]),
    .snap_data  (snap_data[5]),
    .acc_valid  (acc_valid[5]),
    .acc_re     (acc_re[5]),
    .acc_im     (acc_im[5]),
    .table_first(table_first[5]),
    .mac_last   (mac_last[5])
  );

  // reduction
  logic        prod_valid;
  logic [12:0] prod_tag;
  logic [20:0] prod_re;
  logic [20:0] prod_im;

  reduction u_reduction (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .acc_valid (acc_valid),
    .acc_re0   (acc_re[0]),
    .acc_re1   (acc_re[1]),
    .acc_re2   (acc_re[2]),
    .acc_re3   (acc_re[3]),
    .acc_re4   (acc_re[4]),
    .acc_re5   (acc_re[5]),
    .acc_im0   (acc_im[0]),
    .acc_im1   (acc_im[1]),
    .acc_im2   (acc_im[2]),
    .acc_im3   (acc_im[3]),
    .acc_im4   (acc_im[4]),
    .acc_im5   (acc_im[5]),
    .tag_valid (tag_valid),
    .tag       (tag),
    .prod_valid(prod_valid),
    .prod_tag  (prod_tag),
    .prod_re   (prod_re),
    .prod_im   (prod_im)
  );

  // solver
  logic        step_valid;
  logic        step_ctx;
  logic        step_flagged;
  logic [20:0] step_du0;
  logic [20:0] step_du1;
  logic [20:0] step_du2;
  logic        amp_out_valid;
  logic        amp_out_ctx;
  logic        amp_out_flagged;
  logic [20:0] amp_out_s0re;
  logic [20:0] amp_out_s0im;
  logic [20:0] amp_out_s1re;
  logic [20:0] amp_out_s1im;
  logic [20:0] amp_out_s2re;
  logic [20:0] amp_out_s2im;
  logic        resid_valid;
  logic        resid_ctx;
  logic [20:0] resid_value;

  solver u_solver (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .prod_valid     (prod_valid),
    .prod_tag       (prod_tag),
    .prod_re        (prod_re),
    .prod_im        (prod_im),
    .step_valid     (step_valid),
    .step_ctx       (step_ctx),
    .step_flagged   (step_flagged),
    .step_du0       (step_du0),
    .step_du1       (step_du1),
    .step_du2       (step_du2),
    .amp_out_valid  (amp_out_valid),
    .amp_out_ctx    (amp_out_ctx),
    .amp_out_flagged(amp_out_flagged),
    .amp_out_s0re   (amp_out_s0re),
    .amp_out_s0im   (amp_out_s0im),
    .amp_out_s1re   (amp_out_s1re),
    .amp_out_s1im   (amp_out_s1im),
    .amp_out_s2re   (amp_out_s2re),
    .amp_out_s2im   (amp_out_s2im),
    .resid_valid    (resid_valid),
    .resid_ctx      (resid_ctx),
    .resid_value    (resid_value)
  );

  // angle update
  logic [15:0] u_ctx0_0;
  logic [15:0] u_ctx0_1;
  logic [15:0] u_ctx0_2;
  logic [15:0] u_ctx1_0;
  logic [15:0] u_ctx1_1;
  logic [15:0] u_ctx1_2;

  angle_update u_angle_update (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .scan_en               (scan_en),
    .cfg_tol               (cfg_tol),
    .ctx_start             (ctx_start),
    .ctx_start_ctx         (ctx_start_ctx),
    .ctx_start_bins        (ctx_start_bins),
    .order_start           (order_start),
    .order_start_ctx       (order_start_ctx),
    .order_start_k         (order_start_k),
    .order_start_prev_valid(order_start_prev_valid),
    .step_valid            (step_valid),
    .step_ctx              (step_ctx),
    .step_flagged          (step_flagged),
    .step_du0              (step_du0),
    .step_du1              (step_du1),
    .step_du2              (step_du2),
    .amp_out_valid         (amp_out_valid),
    .amp_out_ctx           (amp_out_ctx),
    .amp_out_flagged       (amp_out_flagged),
    .amp_out_s0re          (amp_out_s0re),
    .amp_out_s0im          (amp_out_s0im),
    .amp_out_s1re          (amp_out_s1re),
    .amp_out_s1im          (amp_out_s1im),
    .amp_out_s2re          (amp_out_s2re),
    .amp_out_s2im          (amp_out_s2im),
    .prm_valid             (prm_valid),
    .prm_ctx               (prm_ctx),
    .prm_target            (prm_target),
    .prm_u                 (prm_u),
    .prm_sin               (prm_sin),
    .prm_cos               (prm_cos),
    .amp_valid             (amp_valid),
    .amp_ctx               (amp_ctx),
    .amp_target            (amp_target),
    .amp_re                (amp_re),
    .amp_im                (amp_im),
    .amp_shift             (amp_shift),
    .params_ready          (params_ready),
    .params_ready_ctx      (params_ready_ctx),
    .step_done             (step_done),
    .step_done_ctx         (step_done_ctx),
    .step_done_converged   (step_done_converged),
    .step_done_flagged     (step_done_flagged),
    .eval_done             (eval_done),
    .eval_done_ctx         (eval_done_ctx),
    .eval_done_flagged     (eval_done_flagged),
    .u_ctx0_0              (u_ctx0_0),
    .u_ctx0_1              (u_ctx0_1),
    .u_ctx0_2              (u_ctx0_2),
    .u_ctx1_0              (u_ctx1_0),
    .u_ctx1_1              (u_ctx1_1),
    .u_ctx1_2              (u_ctx1_2)
  );

  // order test
  logic        res_valid;
  logic        res_ctx;
  logic [63:0] res_beat0;
  logic [63:0] res_beat1;
  logic [63:0] res_beat2;
  logic [63:0] res_beat3;
  logic [63:0] res_beat4;
  logic        res_ready;

  order_test u_order_test (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .scan_en               (scan_en),
    .cfg_rho               (cfg_rho),
    .ctx_start             (ctx_start),
    .ctx_start_ctx         (ctx_start_ctx),
    .order_start           (order_start),
    .order_start_ctx       (order_start_ctx),
    .order_start_k         (order_start_k),
    .resid_valid           (resid_valid),
    .resid_ctx             (resid_ctx),
    .resid_value           (resid_value),
    .amp_out_valid         (amp_out_valid),
    .amp_out_ctx           (amp_out_ctx),
    .amp_out_flagged       (amp_out_flagged),
    .amp_out_s0re          (amp_out_s0re),
    .amp_out_s0im          (amp_out_s0im),
    .amp_out_s1re          (amp_out_s1re),
    .amp_out_s1im          (amp_out_s1im),
    .amp_out_s2re          (amp_out_s2re),
    .amp_out_s2im          (amp_out_s2im),
    .u_ctx0_0              (u_ctx0_0),
    .u_ctx0_1              (u_ctx0_1),
    .u_ctx0_2              (u_ctx0_2),
    .u_ctx1_0              (u_ctx1_0),
    .u_ctx1_1              (u_ctx1_1),
    .u_ctx1_2              (u_ctx1_2),
    .detect_done           (detect_done),
    .detect_done_ctx       (detect_done_ctx),
    .detect_done_malformed (detect_done_malformed),
    .detect_done_range     (detect_done_range),
    .detect_done_doppler   (detect_done_doppler),
    .detect_done_bins      (detect_done_bins),
    .detect_done_iterations(detect_done_iterations),
    .detect_done_flags     (detect_done_flags),
    .resid_done            (resid_done),
    .resid_done_ctx        (resid_done_ctx),
    .res_valid             (res_valid),
    .res_ctx               (res_ctx),
    .res_beat0             (res_beat0),
    .res_beat1             (res_beat1),
    .res_beat2             (res_beat2),
    .res_beat3             (res_beat3),
    .res_beat4             (res_beat4),
    .res_ready             (res_ready)
  );

  // formatter
  formatter u_formatter (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .res_valid       (res_valid),
    .res_ctx         (res_ctx),
    .res_beat0       (res_beat0),
    .res_beat1       (res_beat1),
    .res_beat2       (res_beat2),
    .res_beat3       (res_beat3),
    .res_beat4       (res_beat4),
    .res_ready       (res_ready),
    .result_taken    (result_taken),
    .result_taken_ctx(result_taken_ctx),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready)
  );

endmodule
