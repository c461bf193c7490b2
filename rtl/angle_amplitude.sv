// Complex float21 amplitude to the lanes' 14-bit significands and common right shift
module angle_amplitude (
  input  logic [20:0]        amplitude_re,
  input  logic [20:0]        amplitude_im,
  output logic signed [13:0] significand_re,
  output logic signed [13:0] significand_im,
  output logic [5:0]         shift
);

  logic zero_re;
  logic zero_im;
  logic [7:0] exponent_re;
  logic [7:0] exponent_im;
  logic [8:0] re_over_im;
  logic [8:0] im_over_re;
  logic im_on_top;
  logic [7:0] exponent_top;
  logic [8:0] align_re;
  logic [8:0] align_im;
  logic signed [13:0] full_re;
  logic signed [13:0] full_im;
  logic signed [13:0] aligned_re;
  logic signed [13:0] aligned_im;
  logic [8:0] shift_raw;

  function automatic logic signed [13:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd0) begin
      saturate = 14'sd8191;
    end else if (value < 14'sd0) begin
      saturate = -14'sd8191;
    end else begin
      saturate = 14'sd0;
    end
  endfunction

  // Common exponent of the nonzero parts. Both differences are formed at once, so that the
  // shifts do not wait for the compare.
  always_comb begin
    exponent_re = amplitude_re[19:12];
    exponent_im = amplitude_im[19:12];
    zero_re = exponent_re == 8'd0;
    zero_im = exponent_im == 8'd0;
    re_over_im = {1'b0, exponent_re} - {1'b0, exponent_im};
    im_over_re = {1'b0, exponent_im} - {1'b0, exponent_re};
    im_on_top = zero_re || (!zero_im && re_over_im[8]);
    exponent_top = im_on_top ? exponent_im : exponent_re;
    align_re = im_on_top ? im_over_re : 9'd0;
    align_im = im_on_top ? 9'd0 : re_over_im;
  end

  // align the smaller part, flooring
  always_comb begin
    full_re = amplitude_re[20] ? -$signed({2'b01, amplitude_re[11:0]}) : $signed({2'b01, amplitude_re[11:0]});
    full_im = amplitude_im[20] ? -$signed({2'b01, amplitude_im[11:0]}) : $signed({2'b01, amplitude_im[11:0]});
    if (zero_re) begin
      aligned_re = 14'sd0;
    end else if (align_re > 9'd15) begin
      aligned_re = full_re >>> 15;
    end else begin
      aligned_re = full_re >>> align_re[3:0];
    end
    if (zero_im) begin
      aligned_im = 14'sd0;
    end else if (align_im > 9'd15) begin
      aligned_im = full_im >>> 15;
    end else begin
      aligned_im = full_im >>> align_im[3:0];
    end
  end

  // The shift is 153 minus the biased exponent. An amplitude of 2^27 or more has no shift left,
  // so each nonzero part saturates at the largest significand with its sign.
  always_comb begin
    shift_raw = 9'd153 - {1'b0, exponent_top};
    significand_re = aligned_re;
    significand_im = aligned_im;
    if (zero_re && zero_im) begin
      shift = 6'd63;
    end else if (shift_raw[8]) begin
      shift = 6'd0;
      significand_re = saturate(aligned_re);
      significand_im = saturate(aligned_im);
    end else if (shift_raw > 9'd63) begin
      shift = 6'd63;
    end else begin
      shift = shift_raw[5:0];
    end
  end

endmodule
