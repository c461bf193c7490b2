// One detection context: orders, phases, iteration counts and flags of the detection it holds
//
// A context takes a descriptor, has the angle update load the start angles of each order, and then asks for the
// lanes once per phase. The unit that finishes a phase (angle update or order test) tells it what comes next. A
// finished context waits until it may report in input order, then until the formatter has copied its result,
// and only then frees its slot.
module sequencer_context
  import aoa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // descriptor
  input  logic        take,
  input  logic        take_slot,
  input  logic        take_malformed,
  input  logic [11:0] take_range,
  input  logic [11:0] take_doppler,
  input  logic [1:0]  take_bin_count,
  input  logic [23:0] take_bins,
  input  logic        take_behind_other,
  input  logic [2:0]  cfg_cap,

  // angle load requests
  output logic        start_request,
  output logic        start_first_order,
  output logic [1:0]  start_order,
  output logic        start_prev_valid,
  input  logic        start_grant,
  input  logic        params_ready,

  // lanes
  output logic        phase_request,
  output logic [1:0]  phase,
  output logic [1:0]  order,
  input  logic        phase_grant,

  // phase results
  input  logic        step_done,
  input  logic        step_converged,
  input  logic        step_flagged,
  input  logic        eval_done,
  input  logic        eval_flagged,
  input  logic        resid_done,

  // report
  input  logic        other_reported,
  output logic        report_request,
  input  logic        report_grant,
  input  logic        result_taken,

  output logic        active,
  output logic        fitting,
  output logic        unreported,
  output logic        slot,
  output logic        malformed,
  output logic [11:0] range_bin,
  output logic [11:0] doppler_bin,
  output logic [1:0]  bin_count,
  output logic [23:0] coarse_bins,
  output logic [8:0]  iterations,
  output logic [2:0]  flags
);

  typedef enum logic [2:0] {
    CONTEXT_IDLE,
    CONTEXT_LOAD_REQUEST,
    CONTEXT_LOAD,
    CONTEXT_READY,
    CONTEXT_WAIT,
    CONTEXT_FINISHED,
    CONTEXT_REPORTED
  } context_state_t;

  // A slot stays busy for at least this many cycles, so the ingress sees it through its synchronizer.
  localparam logic [3:0] BUSY_MINIMUM = 4'd8;

  context_state_t state;
  logic           behind_other;
  logic [2:0]     iteration_count;
  logic           first_order;
  logic           prev_valid;
  logic [3:0]     busy_age;

  // The result may be taken before the minimum busy time is over, so it is remembered.
  logic taken_early;

  always_ff @(posedge clk) begin
    if (rst || state != CONTEXT_REPORTED) begin
      taken_early <= 1'b0;
    end else if (result_taken) begin
      taken_early <= 1'b1;
    end
  end

  // order end, shared by every phase result
  logic order_end;
  logic order_flagged;
  logic last_order;
  logic next_iteration_count_at_cap;

  assign order_flagged = (step_done & step_flagged) | (eval_done & eval_flagged);
  assign order_end = (state == CONTEXT_WAIT) & (order_flagged | resid_done);
  assign last_order = order == bin_count;
  assign next_iteration_count_at_cap = (iteration_count + 3'd1) >= cfg_cap;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CONTEXT_IDLE;
    end else begin
      case (state)
        CONTEXT_IDLE: begin
          if (take && take_malformed) begin
            state <= CONTEXT_FINISHED;
          end else if (take) begin
            state <= CONTEXT_LOAD_REQUEST;
          end
        end
        CONTEXT_LOAD_REQUEST: begin
          if (start_grant) begin
            state <= CONTEXT_LOAD;
          end
        end
        CONTEXT_LOAD: begin
          if (params_ready) begin
            state <= CONTEXT_READY;
          end
        end
        CONTEXT_READY: begin
          if (phase_grant) begin
            state <= CONTEXT_WAIT;
          end
        end
        CONTEXT_WAIT: begin
          if (order_end && last_order) begin
            state <= CONTEXT_FINISHED;
          end else if (order_end) begin
            state <= CONTEXT_LOAD_REQUEST;
          end else if (step_done || eval_done) begin
            state <= CONTEXT_READY;
          end
        end
        CONTEXT_FINISHED: begin
          if (report_grant) begin
            state <= CONTEXT_REPORTED;
          end
        end
        CONTEXT_REPORTED: begin
          if ((result_taken || taken_early) && busy_age == BUSY_MINIMUM) begin
            state <= CONTEXT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == CONTEXT_IDLE) begin
      busy_age <= '0;
    end else if (busy_age != BUSY_MINIMUM) begin
      busy_age <= busy_age + 4'd1;
    end
  end

  // input order
  always_ff @(posedge clk) begin
    if (rst) begin
      behind_other <= 1'b0;
    end else if (take) begin
      behind_other <= take_behind_other & ~other_reported;
    end else if (other_reported) begin
      behind_other <= 1'b0;
    end
  end

  assign report_request = (state == CONTEXT_FINISHED) & ~behind_other;

  // descriptor fields
  logic descriptor_clk;

  clock_gate u_descriptor_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    slot <= take_slot;
    malformed <= take_malformed;
    range_bin <= take_range;
    doppler_bin <= take_doppler;
    bin_count <= take_bin_count;
    coarse_bins <= take_bins;
  end

  // orders, phases and counts
  always_ff @(posedge clk) begin
    if (take) begin
      order <= 2'd1;
      phase <= PHASE_ITER;
      iteration_count <= '0;
      iterations <= '0;
      flags <= '0;
      first_order <= 1'b1;
      prev_valid <= 1'b0;
    end else if (state == CONTEXT_WAIT) begin
      if (order_end) begin
        order <= order + 2'd1;
        phase <= PHASE_ITER;
        iteration_count <= '0;
        first_order <= 1'b0;
        prev_valid <= ~order_flagged;
        if (order_flagged) begin
          flags[order - 2'd1] <= 1'b1;
        end
      end else if (step_done) begin
        iteration_count <= iteration_count + 3'd1;
        case (order)
          2'd1: iterations[2:0] <= iteration_count + 3'd1;
          2'd2: iterations[5:3] <= iteration_count + 3'd1;
          default: iterations[8:6] <= iteration_count + 3'd1;
        endcase
        if (step_converged || next_iteration_count_at_cap) begin
          phase <= PHASE_EVAL;
        end
      end else if (eval_done) begin
        phase <= PHASE_RESID;
      end
    end
  end

  assign start_request = state == CONTEXT_LOAD_REQUEST;
  assign start_first_order = first_order;
  assign start_order = order;
  assign start_prev_valid = prev_valid;
  assign phase_request = state == CONTEXT_READY;
  assign active = state != CONTEXT_IDLE;
  assign fitting = (state != CONTEXT_IDLE) & (state != CONTEXT_FINISHED) & (state != CONTEXT_REPORTED);
  assign unreported = (state != CONTEXT_IDLE) & (state != CONTEXT_REPORTED);

endmodule
