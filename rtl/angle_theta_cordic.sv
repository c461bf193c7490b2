// Sine and scaled cosine of a grid angle by a pipelined CORDIC
module angle_theta_cordic (
  input  logic        clk,
  input  logic [15:0] u,
  output logic [16:0] sine,
  output logic [15:0] cosine
);

  localparam int STAGES = 10;
  localparam logic signed [23:0] X_START = 24'sd2547011;
  localparam logic signed [35:0] COS_SCALE = 36'sd6738;
  localparam logic signed [35:0] COS_ROUND = 36'sd2097152;

  typedef struct packed {
    logic signed [23:0] x;
    logic signed [23:0] y;
    logic signed [23:0] z;
  } rotation_t;

  // atan(2^-i) in units of 2^-19 grid unit
  function automatic logic signed [23:0] step_angle(input int i);
    case (i)
      0: step_angle = 24'sd6291456;
      1: step_angle = 24'sd3714063;
      2: step_angle = 24'sd1962409;
      3: step_angle = 24'sd996149;
      4: step_angle = 24'sd500008;
      5: step_angle = 24'sd250248;
      6: step_angle = 24'sd125154;
      7: step_angle = 24'sd62581;
      8: step_angle = 24'sd31291;
      9: step_angle = 24'sd15646;
      10: step_angle = 24'sd7823;
      11: step_angle = 24'sd3911;
      12: step_angle = 24'sd1956;
      13: step_angle = 24'sd978;
      14: step_angle = 24'sd489;
      15: step_angle = 24'sd244;
      16: step_angle = 24'sd122;
      17: step_angle = 24'sd61;
      18: step_angle = 24'sd31;
      default: step_angle = 24'sd15;
    endcase
  endfunction

  function automatic rotation_t rotate(input rotation_t r, input int i);
    rotation_t next;
    if (r.z >= 0) begin
      next.x = r.x - (r.y >>> i);
      next.y = r.y + (r.x >>> i);
      next.z = r.z - step_angle(i);
    end else begin
      next.x = r.x + (r.y >>> i);
      next.y = r.y - (r.x >>> i);
      next.z = r.z + step_angle(i);
    end
    rotate = next;
  endfunction

  rotation_t stage_in [STAGES];
  rotation_t stage_q [STAGES];

  // start vector, z = (u - 32768) * 256
  always_comb begin
    stage_in[0].x = X_START;
    stage_in[0].y = 24'sd0;
    stage_in[0].z = {~u[15], u[14:0], 8'd0};
  end

  // two iterations per stage
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    if (s > 0) begin : g_link
      assign stage_in[s] = stage_q[s-1];
    end

    always_ff @(posedge clk) begin
      stage_q[s] <= rotate(rotate(stage_in[s], 2 * s), 2 * s + 1);
    end
  end

  // output scaling
  logic signed [35:0] x_last;
  logic signed [23:0] y_round;
  logic signed [35:0] cos_product;

  always_comb begin
    x_last = 36'(stage_q[STAGES-1].x);
    y_round = stage_q[STAGES-1].y + 24'sd32;
    cos_product = x_last * COS_SCALE + COS_ROUND;
  end

  always_ff @(posedge clk) begin
    sine <= y_round[22:6];
    cosine <= 16'(cos_product >>> 22);
  end

endmodule
