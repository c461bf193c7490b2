// Complex multiply-accumulate and residual update of one lane
//
// Each channel multiplies conj(A) by B, with the operands picked by the pass
// type and registered, and adds the result into 40-bit accumulators that
// close in one cycle. The sum of a pass leaves on acc_re and acc_im with a
// one-cycle acc_valid two cycles after the operand register of its last
// channel. Residual passes use the same multipliers for the amplitude times
// the element, shift the product back and subtract it from the snapshot or the
// previous residual, in the same cycle as the accumulation.
module lane_mac
  import aoa_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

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

  logic signed [15:0] a_re, a_im, b_re, b_im;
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
    b_re <= ({16{select_b_sample}} & sample_re)
            | ({16{select_b_element}} & element_re)
            | ({16{select_b_derivative}} & derivative_re)
            | ({16{select_b_stored}} & stored_element_re);
    b_im <= ({16{select_b_sample}} & sample_im)
            | ({16{select_b_element}} & element_im)
            | ({16{select_b_derivative}} & derivative_im)
            | ({16{select_b_stored}} & stored_element_im);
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

  // products, each sum of two in one multiplier tree
  logic signed [32:0] sum_re, sum_im;
  logic               valid_p, accumulate_p, residual_p, first_p, last_p;
  logic signed [15:0] base_re, base_im;
  logic [5:0]         shift_p;

  always_ff @(posedge clk) begin
    sum_re <= 33'(a_re * b_re) + 33'(a_im * b_im);
    sum_im <= 33'(a_re * b_im) - 33'(a_im * b_re);
    base_re <= base_m_re;
    base_im <= base_m_im;
    shift_p <= shift_m;
    first_p <= first_m;
    last_p <= last_m;
    accumulate_p <= accumulate_m;
    residual_p <= residual_m;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_p <= 1'b0;
    end else begin
      valid_p <= valid_m;
    end
  end

  // accumulation
  logic signed [39:0] total_re, total_im;
  logic signed [39:0] running_re, running_im;

  assign total_re = (first_p ? 40'sd0 : running_re) + 40'(sum_re);
  assign total_im = (first_p ? 40'sd0 : running_im) + 40'(sum_im);

  always_ff @(posedge clk) begin
    if (valid_p && accumulate_p) begin
      running_re <= total_re;
      running_im <= total_im;
    end
    if (valid_p && accumulate_p && last_p) begin
      acc_re <= total_re;
      acc_im <= total_im;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= valid_p && accumulate_p && last_p;
    end
  end

  // residual update, beside the accumulation
  function automatic logic [15:0] saturate(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'h7fff;
    end else if (value < -34'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic signed [33:0] residual_re, residual_im;

  assign residual_re = 34'(base_re) - 34'(sum_re >>> shift_p);
  assign residual_im = 34'(base_im) - 34'(sum_im >>> shift_p);

  always_ff @(posedge clk) begin
    residual <= {saturate(residual_im), saturate(residual_re)};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= valid_p && residual_p;
    end
  end

endmodule
