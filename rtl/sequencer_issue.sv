// Pass walker: issues one phase's passes to the lanes, one channel a cycle
//
// A phase is a fixed list of passes that depends only on its type and the order K. The walker steps through
// the list in place (type, then target pair j, k) and holds each pass for the 32 local channels. Commands leave
// the walker's own registers and cross one more register stage on their way to the lanes. A tag goes to the
// reduction with the first channel of every pass that gives a product.
module sequencer_issue
  import aoa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic        start_ctx,
  input  logic        start_slot,
  input  logic [1:0]  start_phase,
  input  logic [1:0]  start_order,
  output logic        busy,
  output logic        phase_end,
  output logic        phase_end_ctx,

  output logic        cmd_valid,
  output logic        cmd_ctx,
  output logic [2:0]  cmd_type,
  output logic [1:0]  cmd_j,
  output logic [1:0]  cmd_k,
  output logic [4:0]  cmd_m,
  output logic        cmd_slot,
  output logic        tag_valid,
  output logic [12:0] tag
);

  // walker
  logic       run;
  logic       ctx;
  logic       slot;
  logic [1:0] phase;
  logic [1:0] order;
  logic [2:0] pass_type;
  logic [1:0] j;
  logic [1:0] k;
  logic [4:0] m;

  // next pass of the list
  logic [1:0] top;
  logic       k_at_top;
  logic       j_at_k;
  logic       j_at_top;
  logic       last_pass;
  logic [2:0] next_type;
  logic [1:0] next_j;
  logic [1:0] next_k;

  assign top = order - 2'd1;
  assign k_at_top = k == top;
  assign j_at_k = j == k;
  assign j_at_top = j == top;

  always_comb begin
    next_type = pass_type;
    next_j = j;
    next_k = k;
    last_pass = 1'b0;
    case (pass_type)
      PASS_AX, PASS_DX, PASS_RES: begin
        next_k = k + 2'd1;
        if (k_at_top) begin
          next_j = 2'd0;
          next_k = 2'd0;
          if (pass_type == PASS_AX) begin
            next_type = PASS_AA;
          end else if (pass_type == PASS_DX) begin
            next_type = PASS_DD;
          end else begin
            next_type = PASS_RR;
          end
        end
      end

      // pairs (0,0), (0,1), (1,1), (0,2), (1,2), (2,2)
      PASS_AA, PASS_DD: begin
        next_j = j + 2'd1;
        if (j_at_k) begin
          next_j = 2'd0;
          next_k = k + 2'd1;
        end
        if (j_at_k && k_at_top) begin
          next_k = 2'd0;
          if (pass_type == PASS_AA && phase == PHASE_ITER) begin
            next_type = PASS_DA;
          end else begin
            last_pass = 1'b1;
          end
        end
      end

      // row-major j, then k
      PASS_DA: begin
        next_k = k + 2'd1;
        if (k_at_top) begin
          next_j = j + 2'd1;
          next_k = 2'd0;
        end
        if (k_at_top && j_at_top) begin
          next_type = PASS_DX;
          next_j = 2'd0;
        end
      end

      default: begin
        last_pass = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
    end else if (start) begin
      run <= 1'b1;
    end else if (run && m == 5'd31 && last_pass) begin
      run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      ctx <= start_ctx;
      slot <= start_slot;
      phase <= start_phase;
      order <= start_order;
      pass_type <= (start_phase == PHASE_RESID) ? PASS_RES : PASS_AX;
      j <= 2'd0;
      k <= 2'd0;
      m <= 5'd0;
    end else if (run) begin
      m <= m + 5'd1;
      if (m == 5'd31) begin
        pass_type <= next_type;
        j <= next_j;
        k <= next_k;
      end
    end
  end

  assign busy = run;
  assign phase_end = run & (m == 5'd31) & last_pass;
  assign phase_end_ctx = ctx;

  // one register stage towards the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
      tag_valid <= 1'b0;
    end else begin
      cmd_valid <= run;
      tag_valid <= run & (m == 5'd0) & (pass_type != PASS_RES);
    end
  end

  logic command_clk;

  clock_gate u_command_gate (
    .clk        (clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_ctx <= ctx;
    cmd_type <= pass_type;
    cmd_j <= j;
    cmd_k <= k;
    cmd_m <= m;
    cmd_slot <= slot;
    tag <= {ctx, phase, order, pass_type, j, k, last_pass};
  end

endmodule
