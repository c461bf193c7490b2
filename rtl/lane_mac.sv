// Complex multiply-accumulate and residual update of one lane
//
// Each channel multiplies conj(A) by B, with the operands picked by the pass
// type and registered, and adds the result into 40-bit accumulators that
// close in one cycle. B is registered as radix-4 Booth digits. The products
// take two stages, the high and low four digits first and their sum next, so
// the sum of a pass leaves on acc_re and acc_im with a one-cycle acc_valid
// three cycles after the operand register of its last channel. Residual
// passes use the same multipliers for the amplitude times the element, then
// shift the product back and subtract it from the snapshot or the previous
// residual in two more stages.
module lane_mac
  import aoa_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               valid,
  input  logic [2:0]         kind,
  input  logic               same_target,
  input  logic               first_target,
  input  logic               first_channel,
  input  logic               last_channel,
  input  logic signed [15:0] element_re,
  input  logic signed [15:0] element_im,
  input  logic signed [15:0] derivative_re,
  input  logic signed [15:0] derivative_im,
  input  logic [31:0]        sample,
  input  logic [63:0]        steering,
  input  logic signed [13:0] amplitude_re,
  input  logic signed [13:0] amplitude_im,
  input  logic [5:0]         amplitude_shift,

  output logic               acc_valid,
  output logic signed [39:0] acc_re,
  output logic signed [39:0] acc_im,
  output logic               residual_valid,
  output logic [31:0]        residual
);

  logic signed [15:0] sample_re, sample_im;
  logic signed [15:0] stored_element_re, stored_element_im;
  logic signed [15:0] stored_derivative_re, stored_derivative_im;

  assign sample_re = sample[15:0];
  assign sample_im = sample[31:16];
  assign stored_element_re = steering[15:0];
  assign stored_element_im = steering[31:16];
  assign stored_derivative_re = steering[47:32];
  assign stored_derivative_im = steering[63:48];

  // operand selection; conj(A) must be the amplitude, so A carries its conjugate
  logic select_a_element, select_a_derivative, select_a_stored_element;
  logic select_a_stored_derivative, select_a_amplitude;
  logic select_b_sample, select_b_element, select_b_derivative, select_b_stored;
  logic signed [15:0] amplitude_a_re, amplitude_a_im;

  assign select_a_element = kind == PASS_AX || (kind == PASS_AA && same_target);
  assign select_a_derivative = kind == PASS_DX || ((kind == PASS_DA || kind == PASS_DD) && same_target);
  assign select_a_stored_element = kind == PASS_RR || (kind == PASS_AA && !same_target);
  assign select_a_stored_derivative = (kind == PASS_DA || kind == PASS_DD) && !same_target;
  assign select_a_amplitude = kind == PASS_RES;
  assign select_b_sample = kind == PASS_AX || kind == PASS_DX;
  assign select_b_element = kind == PASS_AA || kind == PASS_DA || kind == PASS_RES;
  assign select_b_derivative = kind == PASS_DD;
  assign select_b_stored = kind == PASS_RR;
  assign amplitude_a_re = 16'(amplitude_re);
  assign amplitude_a_im = -16'(amplitude_im);

  // Radix-4 Booth digits, one-hot in four bits each (plus one, minus one,
  // plus two, minus two), are formed ahead of the operand register to keep
  // the recoding off the multiplier paths. A zero digit has none set.
  function automatic logic [31:0] booth(input logic [15:0] value);
    logic [16:0] bits;
    logic [31:0] digits;
    logic        single, double;
    bits = {value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      single = bits[2 * k + 1] ^ bits[2 * k];
      double = (bits[2 * k + 2] ^ bits[2 * k + 1]) & ~(bits[2 * k + 1] ^ bits[2 * k]);
      digits[4 * k] = single & !bits[2 * k + 2];
      digits[4 * k + 1] = single & bits[2 * k + 2];
      digits[4 * k + 2] = double & !bits[2 * k + 2];
      digits[4 * k + 3] = double & bits[2 * k + 2];
    end
    return digits;
  endfunction

  // digits of the negated value
  function automatic logic [15:0] negate(input logic [15:0] digits);
    logic [15:0] result;
    for (int k = 0; k < 4; k++) begin
      result[4 * k +: 4] = {digits[4 * k + 2], digits[4 * k + 3], digits[4 * k], digits[4 * k + 1]};
    end
    return result;
  endfunction

  // Four digits times a 16-bit operand. A negative partial product is the
  // inverted one plus one. Each partial product has its sign bit inverted and
  // its sign extension folded into one constant, so the rows stay 17 bits wide.
  function automatic logic signed [24:0] product(input logic signed [15:0] value, input logic [15:0] digits);
    logic [16:0] single, double, term;
    logic [24:0] total;
    single = {value[15], value};
    double = {value, 1'b0};
    total = '0;
    for (int k = 0; k < 4; k++) begin
      term = ({17{digits[4 * k]}} & single) | ({17{digits[4 * k + 1]}} & ~single)
             | ({17{digits[4 * k + 2]}} & double) | ({17{digits[4 * k + 3]}} & ~double);
      total = total + (25'({~term[16], term[15:0]}) << (2 * k))
              + (25'(digits[4 * k + 1] | digits[4 * k + 3]) << (2 * k)) - (25'd1 << (16 + 2 * k));
    end
    return signed'(total);
  endfunction

  logic signed [15:0] a_re, a_im;
  logic [31:0]        b_re, b_im;
  logic               valid_m, accumulate_m, residual_m, first_m, last_m;
  logic signed [15:0] base_m_re, base_m_im;
  logic [5:0]         shift_m;

  always_ff @(posedge clk) begin
    a_re <= ({16{select_a_element}} & element_re)
            | ({16{select_a_derivative}} & derivative_re)
            | ({16{select_a_stored_element}} & stored_element_re)
            | ({16{select_a_stored_derivative}} & stored_derivative_re)
            | ({16{select_a_amplitude}} & amplitude_a_re);
    a_im <= ({16{select_a_element}} & element_im)
            | ({16{select_a_derivative}} & derivative_im)
            | ({16{select_a_stored_element}} & stored_element_im)
            | ({16{select_a_stored_derivative}} & stored_derivative_im)
            | ({16{select_a_amplitude}} & amplitude_a_im);
    b_re <= booth(({16{select_b_sample}} & sample_re)
                  | ({16{select_b_element}} & element_re)
                  | ({16{select_b_derivative}} & derivative_re)
                  | ({16{select_b_stored}} & stored_element_re));
    b_im <= booth(({16{select_b_sample}} & sample_im)
                  | ({16{select_b_element}} & element_im)
                  | ({16{select_b_derivative}} & derivative_im)
                  | ({16{select_b_stored}} & stored_element_im));
    base_m_re <= first_target ? sample_re : stored_element_re;
    base_m_im <= first_target ? sample_im : stored_element_im;
    shift_m <= amplitude_shift;
    accumulate_m <= kind != PASS_RES;
    residual_m <= kind == PASS_RES;
    first_m <= first_channel;
    last_m <= last_channel;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_m <= 1'b0;
    end else begin
      valid_m <= valid;
    end
  end

  // products by the high and low four digits of B, each a sum of two in one adder tree
  logic signed [24:0] high_re, high_im, low_re, low_im;
  logic               valid_h, accumulate_h, residual_h, first_h, last_h;
  // The middle stages of the base copy hold complements, so that each stage takes the inverted output of the
  // stage before it as it is.
  logic signed [15:0] base_h_re_n, base_h_im_n;
  logic [5:0]         shift_h_n;

  always_ff @(posedge clk) begin
    high_re <= product(a_re, b_re[31:16]) + product(a_im, b_im[31:16]);
    high_im <= product(a_re, b_im[31:16]) + product(a_im, negate(b_re[31:16]));
    low_re <= product(a_re, b_re[15:0]) + product(a_im, b_im[15:0]);
    low_im <= product(a_re, b_im[15:0]) + product(a_im, negate(b_re[15:0]));
    base_h_re_n <= ~base_m_re;
    base_h_im_n <= ~base_m_im;
    shift_h_n <= ~shift_m;
    first_h <= first_m;
    last_h <= last_m;
    accumulate_h <= accumulate_m;
    residual_h <= residual_m;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_h <= 1'b0;
    end else begin
      valid_h <= valid_m;
    end
  end

  // whole products
  logic signed [32:0] sum_re, sum_im;
  logic               valid_p, accumulate_p, residual_p, last_p;
  logic signed [15:0] base_p_re, base_p_im;
  logic [5:0]         shift_p;

  always_ff @(posedge clk) begin
    sum_re <= (33'(high_re) <<< 8) + 33'(low_re);
    sum_im <= (33'(high_im) <<< 8) + 33'(low_im);
    base_p_re <= ~base_h_re_n;
    base_p_im <= ~base_h_im_n;
    shift_p <= ~shift_h_n;
    last_p <= last_h;
    accumulate_p <= accumulate_h;
    residual_p <= residual_h;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_p <= 1'b0;
    end else begin
      valid_p <= valid_h;
    end
  end

  // accumulation
  // The addend is cleared as the first channel of a pass enters the sum
  // stage, so that no select sits between the accumulator and its adder.
  logic               pass_start;
  logic signed [39:0] total_re, total_im;
  logic signed [39:0] running_re, running_im;

  assign pass_start = valid_h && accumulate_h && first_h;
  assign total_re = running_re + 40'(sum_re);
  assign total_im = running_im + 40'(sum_im);

  always_ff @(posedge clk) begin
    if (pass_start) begin
      running_re <= '0;
      running_im <= '0;
    end else if (valid_p && accumulate_p) begin
      running_re <= total_re;
      running_im <= total_im;
    end
  end

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (valid_p & accumulate_p & last_p),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    acc_re <= total_re;
    acc_im <= total_im;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= valid_p && accumulate_p && last_p;
    end
  end

  // residual update, beside the accumulation
  // The shifted product is clamped to 18 bits. Any value beyond that range
  // saturates the difference with the 16-bit base in the same direction, so
  // the clamp is exact.
  function automatic logic signed [17:0] clamp(input logic signed [32:0] value);
    if (value > 33'sd131071) begin
      return 18'sd131071;
    end else if (value < -33'sd131072) begin
      return -18'sd131072;
    end else begin
      return value[17:0];
    end
  endfunction

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic signed [17:0] shifted_re, shifted_im;
  logic signed [15:0] base_r_re, base_r_im;
  logic               valid_r;

  always_ff @(posedge clk) begin
    shifted_re <= clamp(sum_re >>> shift_p);
    shifted_im <= clamp(sum_im >>> shift_p);
    base_r_re <= base_p_re;
    base_r_im <= base_p_im;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_r <= 1'b0;
    end else begin
      valid_r <= valid_p && residual_p;
    end
  end

  logic signed [18:0] residual_re, residual_im;

  assign residual_re = 19'(base_r_re) - 19'(shifted_re);
  assign residual_im = 19'(base_r_im) - 19'(shifted_im);

  always_ff @(posedge clk) begin
    residual <= {saturate(residual_im), saturate(residual_re)};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= valid_r;
    end
  end

endmodule
