// Result buffer and the result stream's output register with a skid buffer.
// A result's five beats are copied into the buffer in one cycle and then sent in order.
// The skid register takes the beat in flight when the tracker stalls, so m_axis_tready only
// drives register enables and never reaches an output through logic.
module formatter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        res_valid,
  input  logic        res_ctx,
  input  logic [63:0] res_beat0,
  input  logic [63:0] res_beat1,
  input  logic [63:0] res_beat2,
  input  logic [63:0] res_beat3,
  input  logic [63:0] res_beat4,
  output logic        res_ready,

  output logic        result_taken,
  output logic        result_taken_ctx,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  // result buffer
  logic [63:0] beat [5];
  logic buffer_full;
  logic [2:0] beat_index;
  logic send_valid;
  logic send_ready;
  logic send_last;
  logic [63:0] send_data;

  assign res_ready = !buffer_full;
  assign send_valid = buffer_full;
  // beat_index stops at 4, so the default covers the last beat
  always_comb begin
    case (beat_index)
      3'd0: send_data = beat[0];
      3'd1: send_data = beat[1];
      3'd2: send_data = beat[2];
      3'd3: send_data = beat[3];
      default: send_data = beat[4];
    endcase
  end
  assign send_last = beat_index == 3'd4;

  logic buffer_clk;

  clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (res_valid & res_ready),
    .test_enable(scan_en),
    .gated_clk  (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    beat[0] <= res_beat0;
    beat[1] <= res_beat1;
    beat[2] <= res_beat2;
    beat[3] <= res_beat3;
    beat[4] <= res_beat4;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_full <= 1'b0;
      beat_index <= 3'd0;
      result_taken <= 1'b0;
      result_taken_ctx <= 1'b0;
    end else begin
      result_taken <= res_valid && res_ready;
      result_taken_ctx <= res_ctx;
      if (res_valid && res_ready) begin
        buffer_full <= 1'b1;
        beat_index <= 3'd0;
      end else if (send_valid && send_ready) begin
        beat_index <= beat_index + 3'd1;
        if (send_last) begin
          buffer_full <= 1'b0;
        end
      end
    end
  end

  // output register and skid
  logic skid_valid;
  logic skid_last;
  logic [63:0] skid_data;
  logic output_free;

  assign send_ready = !skid_valid;
  assign output_free = m_axis_tready || !m_axis_tvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else if (output_free) begin
      if (skid_valid) begin
        m_axis_tvalid <= 1'b1;
        skid_valid <= 1'b0;
      end else if (send_valid) begin
        m_axis_tvalid <= 1'b1;
      end else begin
        m_axis_tvalid <= 1'b0;
      end
    end else if (send_valid && send_ready) begin
      skid_valid <= 1'b1;
      skid_last <= send_last;
    end
  end

  // The output register opens only for a new beat. Its data is held as the complement, so that the port is
  // driven straight from the flip-flops' inverted outputs.
  logic [63:0] tdata_n;
  logic output_clk;

  assign m_axis_tdata = ~tdata_n;

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (rst | (output_free & (skid_valid | send_valid))),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
      tdata_n <= '1;
    end else if (skid_valid) begin
      m_axis_tlast <= skid_last;
      tdata_n <= ~skid_data;
    end else begin
      m_axis_tlast <= send_last;
      tdata_n <= ~send_data;
    end
  end

  logic skid_clk;

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (~output_free & send_valid & send_ready),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= send_data;
  end

endmodule
