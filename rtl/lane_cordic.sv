// Cosine and sine of an 18-bit phase by a pipelined rotation CORDIC
//
// The phase is in turns times 2^18. Its top two bits pick the quadrant and the
// rest is rotated through 16 iterations. The residual angle runs one stage
// ahead of x and y and hands each stage its rotation directions in a
// register, so that a stage of x and y holds only its adders. The first x and
// y stage looks up the first five iterations, whose inputs are constants, and
// each of the next five stages does two iterations as one sum of five terms.
// The last stage does the last iteration, swaps and negates the result for the
// quadrant and rounds it to Q1.14 in one addition. The results are registered
// eight cycles after the phase.
module lane_cordic (
  input  logic               clk,
  input  logic [17:0]        phase,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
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
  } vector_t;

  typedef struct packed {
    logic signed [20:0] z;
    logic [15:0]        up;
  } angle_t;

  // directions of iterations first to last - 1; up means a positive rotation
  function automatic angle_t steer(input logic signed [20:0] z, input int first, input int last);
    angle_t r;
    r.z = z;
    r.up = '0;
    for (int i = first; i < last; i++) begin
      r.up[i] = r.z >= 0;
      r.z = r.up[i] ? r.z - ATAN[i] : r.z + ATAN[i];
    end
    return r;
  endfunction

  function automatic vector_t rotate(input vector_t v, input logic [15:0] up, input int first, input int last);
    vector_t r;
    r = v;
    for (int i = first; i < last; i++) begin
      if (up[i]) begin
        r = '{x: r.x - (r.y >>> i), y: r.y + (r.x >>> i)};
      end else begin
        r = '{x: r.x + (r.y >>> i), y: r.y - (r.x >>> i)};
      end
    end
    return r;
  endfunction

  // Two iterations i and i + 1 in one sum. The second iteration shifts the
  // first one's result, which is split into the shifted terms and the carry
  // out of the bits that the shift drops, so that no carry chain waits for
  // another. Negation is done as inversion, with the ones added back in the
  // small last term.
  function automatic vector_t rotate_twice(input vector_t v, input logic up0, input logic up1, input int i);
    logic signed [18:0] to_y, to_x;
    logic signed [18:0] low_mask;
    logic signed [19:0] low_y, low_x;
    logic               carry_y, carry_x;
    logic signed [18:0] y_shifted, to_y_shifted, x_shifted, to_x_shifted;
    logic [1:0]         rest_x, rest_y;
    vector_t            r;
    to_y = up0 ? v.x >>> i : ~(v.x >>> i);
    to_x = up0 ? ~(v.y >>> i) : v.y >>> i;
    low_mask = (19'sd1 <<< (i + 1)) - 19'sd1;
    low_y = 20'(v.y & low_mask) + 20'(to_y & low_mask) + 20'(!up0);
    low_x = 20'(v.x & low_mask) + 20'(to_x & low_mask) + 20'(up0);
    carry_y = low_y[i + 1];
    carry_x = low_x[i + 1];
    y_shifted = up1 ? ~(v.y >>> (i + 1)) : v.y >>> (i + 1);
    to_y_shifted = up1 ? ~(to_y >>> (i + 1)) : to_y >>> (i + 1);
    x_shifted = up1 ? v.x >>> (i + 1) : ~(v.x >>> (i + 1));
    to_x_shifted = up1 ? to_x >>> (i + 1) : ~(to_x >>> (i + 1));
    rest_x = 2'(up0) + (up1 ? 2'd2 - 2'(carry_y) : 2'(carry_y));
    rest_y = 2'(!up0) + (up1 ? 2'(carry_x) : 2'd2 - 2'(carry_x));
    r.x = v.x + to_x + y_shifted + to_y_shifted + 19'(rest_x);
    r.y = v.y + to_y + x_shifted + to_x_shifted + 19'(rest_y);
    return r;
  endfunction

  // Register widths come from an exhaustive run over all 2^16 angles. After
  // 5, 7, 9, 11, 13 and 15 iterations x and y lie within [973, 65486],
  // [-50, 65533], [206, 65535], [16, 65535], [0, 65536] and [4, 65536], and the
  // residual angle needs 15, 13, 11, 9, 7 and 5 bits. The narrower registers
  // are exact. The first iteration always turns up, because the angle starts
  // non-negative.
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
  logic [4:1]         up1;
  logic [6:5]         up2;
  logic [8:7]         up3;
  logic [10:9]        up4;
  logic [12:11]       up5;
  logic [14:13]       up6;
  logic               up7;
  logic [1:0]         quadrant1, quadrant2, quadrant3, quadrant4, quadrant5, quadrant6, quadrant7;

  angle_t  angle1, angle2, angle3, angle4, angle5, angle6;
  vector_t after1, after2, after3, after4, after5, after6;

  // directions of iterations 0 to 4
  assign angle1 = steer(21'({phase[15:0], 2'b00}), 0, 5);

  always_ff @(posedge clk) begin
    z1 <= angle1.z[14:0];
    up1 <= angle1.up[4:1];
    quadrant1 <= phase[17:16];
  end

  // iterations 0 to 4, directions of 5 and 6
  assign after1 = rotate('{x: GAIN, y: '0}, {11'b0, up1, 1'b1}, 0, 5);
  assign angle2 = steer(21'(z1), 5, 7);

  always_ff @(posedge clk) begin
    x1 <= after1.x[15:0];
    y1 <= after1.y[15:0];
    z2 <= angle2.z[12:0];
    up2 <= angle2.up[6:5];
    quadrant2 <= quadrant1;
  end

  // iterations 5 and 6, directions of 7 and 8
  assign after2 = rotate_twice('{x: 19'({3'b0, x1}), y: 19'({3'b0, y1})}, up2[5], up2[6], 5);
  assign angle3 = steer(21'(z2), 7, 9);

  always_ff @(posedge clk) begin
    x2 <= after2.x[16:0];
    y2 <= after2.y[16:0];
    z3 <= angle3.z[10:0];
    up3 <= angle3.up[8:7];
    quadrant3 <= quadrant2;
  end

  // iterations 7 and 8, directions of 9 and 10
  assign after3 = rotate_twice('{x: 19'(x2), y: 19'(y2)}, up3[7], up3[8], 7);
  assign angle4 = steer(21'(z3), 9, 11);

  always_ff @(posedge clk) begin
    x3 <= after3.x[15:0];
    y3 <= after3.y[15:0];
    z4 <= angle4.z[8:0];
    up4 <= angle4.up[10:9];
    quadrant4 <= quadrant3;
  end

  // iterations 9 and 10, directions of 11 and 12
  assign after4 = rotate_twice('{x: 19'({3'b0, x3}), y: 19'({3'b0, y3})}, up4[9], up4[10], 9);
  assign angle5 = steer(21'(z4), 11, 13);

  always_ff @(posedge clk) begin
    x4 <= after4.x[15:0];
    y4 <= after4.y[15:0];
    z5 <= angle5.z[6:0];
    up5 <= angle5.up[12:11];
    quadrant5 <= quadrant4;
  end

  // iterations 11 and 12, directions of 13 and 14
  assign after5 = rotate_twice('{x: 19'({3'b0, x4}), y: 19'({3'b0, y4})}, up5[11], up5[12], 11);
  assign angle6 = steer(21'(z5), 13, 15);

  always_ff @(posedge clk) begin
    x5 <= after5.x[16:0];
    y5 <= after5.y[16:0];
    z6 <= angle6.z[4:0];
    up6 <= angle6.up[14:13];
    quadrant6 <= quadrant5;
  end

  // iterations 13 and 14, direction of 15
  assign after6 = rotate_twice('{x: 19'({2'b0, x5}), y: 19'({2'b0, y5})}, up6[13], up6[14], 13);

  always_ff @(posedge clk) begin
    x6 <= after6.x[16:0];
    y6 <= after6.y[16:0];
    up7 <= z6 >= 0;
    quadrant7 <= quadrant6;
  end

  // iteration 15, quadrant and rounding
  // The last iteration moves x and y by at most two, and a negated result is
  // the inverted one plus one. Each output is therefore x6 or y6, inverted or
  // not, plus a small offset, which holds the iteration, the negation and the
  // rounding constant.
  logic signed [18:0] x_last, y_last;
  logic signed [3:0]  x_step, y_step;
  logic signed [18:0] cosine_base, sine_base;
  logic signed [3:0]  cosine_offset, sine_offset;
  logic signed [18:0] cosine_rounded;
  logic signed [18:0] sine_rounded;

  assign x_last = 19'({2'b0, x6});
  assign y_last = 19'({2'b0, y6});
  assign x_step = up7 ? -4'(y6 >> 15) : 4'(y6 >> 15);
  assign y_step = up7 ? 4'(x6 >> 15) : -4'(x6 >> 15);

  always_comb begin
    case (quadrant7)
      2'd0: begin
        cosine_base = x_last;
        cosine_offset = x_step + 4'sd2;
        sine_base = y_last;
        sine_offset = y_step + 4'sd2;
      end
      2'd1: begin
        cosine_base = ~y_last;
        cosine_offset = 4'sd3 - y_step;
        sine_base = x_last;
        sine_offset = x_step + 4'sd2;
      end
      2'd2: begin
        cosine_base = ~x_last;
        cosine_offset = 4'sd3 - x_step;
        sine_base = ~y_last;
        sine_offset = 4'sd3 - y_step;
      end
      default: begin
        cosine_base = y_last;
        cosine_offset = y_step + 4'sd2;
        sine_base = ~x_last;
        sine_offset = 4'sd3 - x_step;
      end
    endcase
    cosine_rounded = (cosine_base + 19'(cosine_offset)) >>> 2;
    sine_rounded = (sine_base + 19'(sine_offset)) >>> 2;
  end

  // The rounded values lie within +-16384, so 16 bits hold them and no
  // saturation is needed.
  always_ff @(posedge clk) begin
    cosine <= cosine_rounded[15:0];
    sine <= sine_rounded[15:0];
  end

endmodule
