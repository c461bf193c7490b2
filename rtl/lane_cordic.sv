// Cosine and sine of an 18-bit phase by a pipelined rotation CORDIC
//
// The phase is in turns times 2^18. Its top two bits pick the quadrant and the
// rest is rotated through 16 iterations: five in the first stage, where the
// first direction is always positive and x and y are still constants, two in
// each of the next five stages and the last one in the final stage, which also
// swaps and negates the result for the quadrant, rounds it to Q1.14 and forms
// the sum and difference that the three-multiplier complex products take. The
// results are registered seven cycles after the phase.
module lane_cordic (
  input  logic               clk,
  input  logic [17:0]        phase,
  output logic signed [15:0] cosine,
  output logic signed [15:0] cosine_plus_sine,
  output logic signed [15:0] sine_minus_cosine
);

  localparam logic signed [18:0] GAIN = 19'sd39797;

  // round(atan(2^-i) / (2 pi) * 2^20)
  localparam logic signed [20:0] ATAN [16] = '{
    21'sd131072, 21'sd77376, 21'sd40884, 21'sd20753, 21'sd10417, 21'sd5213, 21'sd2607, 21'sd1304,
    21'sd652, 21'sd326, 21'sd163, 21'sd81, 21'sd41, 21'sd20, 21'sd10, 21'sd5
  };

  typedef struct packed {
    logic signed [18:0] x;
    logic signed [18:0] y;
    logic signed [20:0] z;
  } vector_t;

  function automatic vector_t rotate(input vector_t v, input int first, input int last);
    vector_t r;
    r = v;
    for (int i = first; i < last; i++) begin
      if (r.z >= 0) begin
        r = '{x: r.x - (r.y >>> i), y: r.y + (r.x >>> i), z: r.z - ATAN[i]};
      end else begin
        r = '{x: r.x + (r.y >>> i), y: r.y - (r.x >>> i), z: r.z + ATAN[i]};
      end
    end
    return r;
  endfunction

  // Register widths come from an exhaustive run over all 2^16 angles. After
  // 5, 7, 9, 11, 13 and 15 iterations x and y lie within [973, 65486],
  // [-50, 65533], [206, 65535], [16, 65535], [0, 65536] and [4, 65536], and the
  // residual angle needs 15, 13, 11, 9, 7 and 5 bits. The narrower registers
  // are exact.
  logic [15:0]        x1, y1;
  logic signed [16:0] x2, y2;
  logic [15:0]        x3, y3, x4, y4;
  logic [16:0]        x5, y5, x6, y6;
  logic signed [14:0] z1;
  logic signed [12:0] z2;
  logic signed [10:0] z3;
  logic signed [8:0]  z4;
  logic signed [6:0]  z5;
  logic signed [4:0]  z6;
  logic [1:0]         quadrant1, quadrant2, quadrant3, quadrant4, quadrant5, quadrant6;

  vector_t after1, after2, after3, after4, after5, after6, after7;

  // iterations 0 to 4
  assign after1 = rotate('{x: GAIN, y: '0, z: 21'({phase[15:0], 2'b00})}, 0, 5);

  always_ff @(posedge clk) begin
    x1 <= after1.x[15:0];
    y1 <= after1.y[15:0];
    z1 <= after1.z[14:0];
    quadrant1 <= phase[17:16];
  end

  // iterations 5 and 6
  assign after2 = rotate('{x: 19'({3'b0, x1}), y: 19'({3'b0, y1}), z: 21'(z1)}, 5, 7);

  always_ff @(posedge clk) begin
    x2 <= after2.x[16:0];
    y2 <= after2.y[16:0];
    z2 <= after2.z[12:0];
    quadrant2 <= quadrant1;
  end

  // iterations 7 and 8
  assign after3 = rotate('{x: 19'(x2), y: 19'(y2), z: 21'(z2)}, 7, 9);

  always_ff @(posedge clk) begin
    x3 <= after3.x[15:0];
    y3 <= after3.y[15:0];
    z3 <= after3.z[10:0];
    quadrant3 <= quadrant2;
  end

  // iterations 9 and 10
  assign after4 = rotate('{x: 19'({3'b0, x3}), y: 19'({3'b0, y3}), z: 21'(z3)}, 9, 11);

  always_ff @(posedge clk) begin
    x4 <= after4.x[15:0];
    y4 <= after4.y[15:0];
    z4 <= after4.z[8:0];
    quadrant4 <= quadrant3;
  end

  // iterations 11 and 12
  assign after5 = rotate('{x: 19'({3'b0, x4}), y: 19'({3'b0, y4}), z: 21'(z4)}, 11, 13);

  always_ff @(posedge clk) begin
    x5 <= after5.x[16:0];
    y5 <= after5.y[16:0];
    z5 <= after5.z[6:0];
    quadrant5 <= quadrant4;
  end

  // iterations 13 and 14
  assign after6 = rotate('{x: 19'({2'b0, x5}), y: 19'({2'b0, y5}), z: 21'(z5)}, 13, 15);

  always_ff @(posedge clk) begin
    x6 <= after6.x[16:0];
    y6 <= after6.y[16:0];
    z6 <= after6.z[4:0];
    quadrant6 <= quadrant5;
  end

  // iteration 15, quadrant and rounding
  logic signed [18:0] cosine_full;
  logic signed [18:0] sine_full;
  logic signed [18:0] cosine_rounded;
  logic signed [18:0] sine_rounded;

  assign after7 = rotate('{x: 19'({2'b0, x6}), y: 19'({2'b0, y6}), z: 21'(z6)}, 15, 16);

  always_comb begin
    case (quadrant6)
      2'd0: begin
        cosine_full = after7.x;
        sine_full = after7.y;
      end
      2'd1: begin
        cosine_full = -after7.y;
        sine_full = after7.x;
      end
      2'd2: begin
        cosine_full = -after7.x;
        sine_full = -after7.y;
      end
      default: begin
        cosine_full = after7.y;
        sine_full = -after7.x;
      end
    endcase
    cosine_rounded = (cosine_full + 19'sd2) >>> 2;
    sine_rounded = (sine_full + 19'sd2) >>> 2;
  end

  // The rounded values lie within +-16384 and their sum and difference within
  // +-23171, so 16 bits hold all three and no saturation is needed.
  always_ff @(posedge clk) begin
    cosine <= cosine_rounded[15:0];
    cosine_plus_sine <= 16'(cosine_rounded + sine_rounded);
    sine_minus_cosine <= 16'(sine_rounded - cosine_rounded);
  end

endmodule
