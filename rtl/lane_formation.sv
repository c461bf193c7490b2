// Element and derivative of one target at one channel
//
// The interpolated gain g and the gain difference D are rotated by the array
// phase with three multipliers each: with c the cosine, s the sine and
// k = c (a.re + a.im), the real part of a (c + js) is k - a.im (c + s) and the
// imaginary part is k + a.re (s - c). The element e is g rotated and scaled
// back to Q1.14. The derivative adds the phase slope term, kappa times j e, to
// four times D rotated, in one multiply-add, and is scaled to Q6.9. Kappa
// comes two cycles after the other inputs. The element is registered three
// cycles after the other inputs, and the derivative is saturated from a
// register of that cycle.
module lane_formation (
  input  logic               clk,
  input  logic signed [15:0] gain_re,
  input  logic signed [15:0] gain_im,
  input  logic signed [16:0] gain_sum,
  input  logic signed [16:0] delta_re,
  input  logic signed [16:0] delta_im,
  input  logic signed [17:0] delta_sum,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] cosine_plus_sine,
  input  logic signed [15:0] sine_minus_cosine,
  input  logic signed [21:0] kappa,
  output logic signed [15:0] element_re,
  output logic signed [15:0] element_im,
  output logic signed [15:0] derivative_re,
  output logic signed [15:0] derivative_im
);

  function automatic logic signed [15:0] saturate(input logic signed [40:0] value);
    if (value > 41'sd32767) begin
      return 16'sh7fff;
    end else if (value < -41'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // gain and difference products
  logic signed [32:0] gain_common, gain_cross_re, gain_cross_im;
  logic signed [33:0] delta_common, delta_cross_re, delta_cross_im;

  always_ff @(posedge clk) begin
    gain_common <= cosine * gain_sum;
    gain_cross_re <= 33'(gain_im * cosine_plus_sine);
    gain_cross_im <= 33'(gain_re * sine_minus_cosine);
    delta_common <= cosine * delta_sum;
    delta_cross_re <= 34'(delta_im * cosine_plus_sine);
    delta_cross_im <= 34'(delta_re * sine_minus_cosine);
  end

  // element and rotated difference
  logic signed [33:0] element_sum_re, element_sum_im;
  logic signed [15:0] element_b_re, element_b_im;
  logic signed [34:0] rotated_re, rotated_im;

  assign element_sum_re = 34'(gain_common) - 34'(gain_cross_re);
  assign element_sum_im = 34'(gain_common) + 34'(gain_cross_im);

  always_ff @(posedge clk) begin
    element_b_re <= saturate(41'(element_sum_re >>> 14));
    element_b_im <= saturate(41'(element_sum_im >>> 14));
    rotated_re <= 35'(delta_common) - 35'(delta_cross_re);
    rotated_im <= 35'(delta_common) + 35'(delta_cross_im);
  end

  // phase slope, added to the rotated difference
  logic signed [38:0] derivative_sum_re, derivative_sum_im;

  always_ff @(posedge clk) begin
    derivative_sum_re <= (39'(rotated_re) <<< 2) - kappa * element_b_im;
    derivative_sum_im <= (39'(rotated_im) <<< 2) + kappa * element_b_re;
    element_re <= element_b_re;
    element_im <= element_b_im;
  end

  // The derivative is saturated after the last register, so that the
  // multiply-accumulate's operand register takes the place of an output
  // register here.
  assign derivative_re = saturate(41'(derivative_sum_re >>> 21));
  assign derivative_im = saturate(41'(derivative_sum_im >>> 21));

endmodule
