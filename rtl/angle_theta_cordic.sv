// Sine and scaled cosine of a grid angle by a pipelined CORDIC
module angle_theta_cordic (
  input  logic        clk,
  input  logic [15:0] u,
  output logic [16:0] sine,
  output logic [15:0] cosine
);

  localparam int STAGES = 8;
  localparam logic signed [18:0] X_START = 19'sd79594;
  localparam logic signed [31:0] COS_SCALE = 32'sd6738;
  localparam logic signed [31:0] COS_ROUND = 32'sd65536;

  typedef struct packed {
    logic signed [18:0] x;
    logic signed [18:0] y;
    logic signed [20:0] z;
  } rotation_t;

  // atan(2^-i) in units of 2^-15 grid unit
  function automatic logic signed [20:0] step_angle(input int i);
    case (i)
      0: step_angle = 21'sd393216;
      1: step_angle = 21'sd232129;
      2: step_angle = 21'sd122651;
      3: step_angle = 21'sd62259;
      4: step_angle = 21'sd31250;
      5: step_angle = 21'sd15640;
      6: step_angle = 21'sd7822;
      7: step_angle = 21'sd3911;
      8: step_angle = 21'sd1956;
      9: step_angle = 21'sd978;
      10: step_angle = 21'sd489;
      11: step_angle = 21'sd244;
      12: step_angle = 21'sd122;
      13: step_angle = 21'sd61;
      14: step_angle = 21'sd31;
      default: step_angle = 21'sd15;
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

  // start vector, z = (u - 32768) * 16
  always_comb begin
    stage_in[0].x = X_START;
    stage_in[0].y = 19'sd0;
    stage_in[0].z = {~u[15], ~u[15], u[14:0], 4'b0000};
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
  logic signed [31:0] x_last;
  logic signed [19:0] y_round;
  logic signed [31:0] cos_product;

  always_comb begin
    x_last = 32'(stage_q[STAGES-1].x);
    y_round = 20'(stage_q[STAGES-1].y) + 20'sd1;
    cos_product = x_last * COS_SCALE + COS_ROUND;
  end

  always_ff @(posedge clk) begin
    sine <= y_round[17:1];
    cosine <= 16'(cos_product >>> 17);
  end

endmodule
