// Sine and scaled cosine of a grid angle by an iterative CORDIC.
// Up to three angles circulate through a ring of three iteration stages, and each one makes six laps
// (iterations 2 to 19). Iterations 0 and 1 act on the constant start vector, so they are done on entry.
// Each slot comes round to the entry every three cycles, so a start may be offered only three cycles
// after slot_free was high.
module angle_theta_cordic #(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst,

  output logic                busy,

  input  logic                start,
  input  logic [15:0]         start_u,
  input  logic [TAG_BITS-1:0] start_tag,
  output logic                slot_free,

  output logic                result_valid,
  output logic [TAG_BITS-1:0] result_tag,
  output logic [16:0]         sine,
  output logic [15:0]         cosine
);

  localparam int STAGES = 3;
  localparam logic [2:0] LAST_LAP = 3'd5;
  localparam logic [2:0] DONE_LAP = 3'd6;
  localparam logic signed [23:0] X_START = 24'sd2547011;

  typedef struct packed {
    logic signed [23:0] x;
    logic signed [23:0] y;
    logic signed [23:0] z;
  } rotation_t;

  typedef struct packed {
    logic valid;
    logic [2:0] lap;
    logic [TAG_BITS-1:0] tag;
    rotation_t rotation;
  } slot_t;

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

  // Stage s does iteration 2 + s + 3 * lap. The shifted operands and the angle are picked by lap first,
  // so that each stage has one adder for each of x, y and z.
  function automatic logic signed [23:0] shift_lap(input logic signed [23:0] value, input int s, input logic [2:0] lap);
    case (lap)
      3'd0: shift_lap = value >>> (2 + s);
      3'd1: shift_lap = value >>> (5 + s);
      3'd2: shift_lap = value >>> (8 + s);
      3'd3: shift_lap = value >>> (11 + s);
      3'd4: shift_lap = value >>> (14 + s);
      default: shift_lap = value >>> (17 + s);
    endcase
  endfunction

  function automatic logic signed [23:0] angle_lap(input int s, input logic [2:0] lap);
    case (lap)
      3'd0: angle_lap = step_angle(2 + s);
      3'd1: angle_lap = step_angle(5 + s);
      3'd2: angle_lap = step_angle(8 + s);
      3'd3: angle_lap = step_angle(11 + s);
      3'd4: angle_lap = step_angle(14 + s);
      default: angle_lap = step_angle(17 + s);
    endcase
  endfunction

  function automatic rotation_t rotate_lap(input rotation_t r, input int s, input logic [2:0] lap);
    logic signed [23:0] x_shifted;
    logic signed [23:0] y_shifted;
    logic signed [23:0] angle;
    rotation_t next;
    x_shifted = shift_lap(r.x, s, lap);
    y_shifted = shift_lap(r.y, s, lap);
    angle = angle_lap(s, lap);
    if (r.z >= 0) begin
      next.x = r.x - y_shifted;
      next.y = r.y + x_shifted;
      next.z = r.z - angle;
    end else begin
      next.x = r.x + y_shifted;
      next.y = r.y - x_shifted;
      next.z = r.z + angle;
    end
    rotate_lap = next;
  endfunction

  // entry: z = (u - 32768) * 256, then iterations 0 and 1
  rotation_t origin;
  rotation_t entry;

  always_comb begin
    origin.x = X_START;
    origin.y = 24'sd0;
    origin.z = {~start_u[15], start_u[14:0], 8'd0};
    entry = rotate(rotate(origin, 0), 1);
  end

  // ring of three stages
  slot_t ring [STAGES];
  slot_t advanced [STAGES];
  logic finished;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    always_comb begin
      advanced[s] = ring[s];
      advanced[s].rotation = rotate_lap(ring[s].rotation, s, ring[s].lap);
    end
  end

  assign finished = ring[0].valid && ring[0].lap == DONE_LAP;
  assign busy = ring[0].valid | ring[1].valid | ring[2].valid | result_valid;
  assign slot_free = !start && (!ring[STAGES-1].valid || ring[STAGES-1].lap == LAST_LAP);

  // One process writes the whole ring. Only the valid bits are reset.
  always_ff @(posedge clk) begin
    if (start) begin
      ring[0].lap <= 3'd0;
      ring[0].tag <= start_tag;
      ring[0].rotation <= entry;
    end else begin
      ring[0].lap <= advanced[STAGES-1].lap + 3'd1;
      ring[0].tag <= advanced[STAGES-1].tag;
      ring[0].rotation <= advanced[STAGES-1].rotation;
    end
    for (int s = 1; s < STAGES; s++) begin
      ring[s].lap <= advanced[s-1].lap;
      ring[s].tag <= advanced[s-1].tag;
      ring[s].rotation <= advanced[s-1].rotation;
    end

    if (rst) begin
      for (int s = 0; s < STAGES; s++) begin
        ring[s].valid <= 1'b0;
      end
    end else begin
      if (start) begin
        ring[0].valid <= 1'b1;
      end else begin
        ring[0].valid <= ring[STAGES-1].valid;
      end
      ring[1].valid <= ring[0].valid && !finished;
      ring[2].valid <= ring[1].valid;
    end
  end

  always_ff @(posedge clk) begin
    assert (rst || !(start && ring[STAGES-1].valid))
    else $error("angle_theta_cordic: start offered to a slot that is in use");
  end

  // Output scaling: S = (y + 2^5) >> 6 and C = (x * 6738 + 2^21) >> 22 = (3369 * x + 2^20) >> 21.
  // The six terms of 3369 * x are reduced to two by carry-save adders and added in the next cycle.
  localparam int SCALE_BITS = 36;

  function automatic logic [2*SCALE_BITS-1:0] scale_carry_save(input logic [23:0] x);
    logic [SCALE_BITS-1:0] terms [6];
    logic [SCALE_BITS-1:0] sum_a;
    logic [SCALE_BITS-1:0] carry_a;
    logic [SCALE_BITS-1:0] sum_b;
    logic [SCALE_BITS-1:0] carry_b;
    logic [SCALE_BITS-1:0] sum_c;
    logic [SCALE_BITS-1:0] carry_c;
    logic [SCALE_BITS-1:0] sum_d;
    logic [SCALE_BITS-1:0] carry_d;
    terms[0] = SCALE_BITS'(x) << 11;
    terms[1] = SCALE_BITS'(x) << 10;
    terms[2] = SCALE_BITS'(x) << 8;
    terms[3] = SCALE_BITS'(x) << 5;
    terms[4] = SCALE_BITS'(x) << 3;
    terms[5] = SCALE_BITS'(x);
    sum_a = terms[0] ^ terms[1] ^ terms[2];
    carry_a = ((terms[0] & terms[1]) | (terms[0] & terms[2]) | (terms[1] & terms[2])) << 1;
    sum_b = terms[3] ^ terms[4] ^ terms[5];
    carry_b = ((terms[3] & terms[4]) | (terms[3] & terms[5]) | (terms[4] & terms[5])) << 1;
    sum_c = sum_a ^ carry_a ^ sum_b;
    carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    sum_d = sum_c ^ carry_c ^ carry_b;
    carry_d = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;
    scale_carry_save = {carry_d, sum_d};
  endfunction

  logic [SCALE_BITS-1:0] scale_sum;
  logic [SCALE_BITS-1:0] scale_carry;
  logic signed [23:0] y_round;
  logic [16:0] sine_next;

  assign y_round = ring[0].rotation.y + 24'sd32;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= finished;
    end
  end

  // x is positive at the end of the rotation, since the angle stays within 60 degrees
  always_ff @(posedge clk) begin
    result_tag <= ring[0].tag;
    {scale_carry, scale_sum} <= scale_carry_save(ring[0].rotation.x);
    sine_next <= y_round[22:6];
  end

  logic [SCALE_BITS-1:0] cos_sum;
  logic [16:0] sine_n;
  logic [15:0] cosine_n;

  // The outputs are held as complements and leave from the flip-flops' inverted outputs.
  assign sine = ~sine_n;
  assign cosine = ~cosine_n;

  assign cos_sum = scale_sum + scale_carry + SCALE_BITS'(1 << 20);

  always_ff @(posedge clk) begin
    sine_n <= ~sine_next;
    cosine_n <= ~16'(cos_sum >> 21);
  end

endmodule
