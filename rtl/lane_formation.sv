// Element and derivative of one target at one channel
//
// The interpolated gain g and the gain difference D are rotated by the array
// phase. The cosine and sine are first registered as radix-4 Booth digits, and
// each product is then taken in two stages, by the high and low four digits
// and then as their sum. The element e is g rotated and scaled back to Q1.14,
// and the derivative adds the phase slope term, kappa times j e, to four times
// D rotated, again by halves of kappa in Booth digits, and is scaled to Q6.9.
// Gain and difference come one cycle after the cosine and sine, kappa one
// cycle after them, and the element and the derivative's register follow five
// cycles after the cosine and sine.
module lane_formation (
  input  logic               clk,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  input  logic signed [15:0] gain_re,
  input  logic signed [15:0] gain_im,
  input  logic signed [16:0] delta_re,
  input  logic signed [16:0] delta_im,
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

  // Radix-4 Booth digits of a 22-bit value, one-hot in four bits each:
  // plus one, minus one, plus two, minus two. A zero digit has none set.
  function automatic logic [43:0] booth(input logic [21:0] value);
    logic [22:0] bits;
    logic [43:0] digits;
    logic        single, double;
    bits = {value, 1'b0};
    for (int k = 0; k < 11; k++) begin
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
  function automatic logic [23:0] negate(input logic [23:0] digits);
    logic [23:0] result;
    for (int k = 0; k < 6; k++) begin
      result[4 * k +: 4] = {digits[4 * k + 2], digits[4 * k + 3], digits[4 * k], digits[4 * k + 1]};
    end
    return result;
  endfunction

  // Up to six digits times a 17-bit operand. A negative partial product is
  // the inverted one plus one. Each partial product has its sign bit inverted
  // and its sign extension folded into one constant, so the rows stay one bit
  // wider than the operand.
  function automatic logic signed [27:0] product(input logic signed [16:0] value, input logic [23:0] digits,
                                                 input int count);
    logic [17:0] single, double, term;
    logic [27:0] total;
    single = {value[16], value};
    double = {value, 1'b0};
    total = '0;
    for (int k = 0; k < count; k++) begin
      term = ({18{digits[4 * k]}} & single) | ({18{digits[4 * k + 1]}} & ~single)
             | ({18{digits[4 * k + 2]}} & double) | ({18{digits[4 * k + 3]}} & ~double);
      total = total + (28'({~term[17], term[16:0]}) << (2 * k))
              + (28'(digits[4 * k + 1] | digits[4 * k + 3]) << (2 * k)) - (28'd1 << (17 + 2 * k));
    end
    return signed'(total);
  endfunction

  // the same for a 16-bit operand
  function automatic logic signed [27:0] product_short(input logic signed [15:0] value, input logic [23:0] digits,
                                                       input int count);
    logic [16:0] single, double, term;
    logic [27:0] total;
    single = {value[15], value};
    double = {value, 1'b0};
    total = '0;
    for (int k = 0; k < count; k++) begin
      term = ({17{digits[4 * k]}} & single) | ({17{digits[4 * k + 1]}} & ~single)
             | ({17{digits[4 * k + 2]}} & double) | ({17{digits[4 * k + 3]}} & ~double);
      total = total + (28'({~term[16], term[15:0]}) << (2 * k))
              + (28'(digits[4 * k + 1] | digits[4 * k + 3]) << (2 * k)) - (28'd1 << (16 + 2 * k));
    end
    return signed'(total);
  endfunction

  // cosine and sine digits
  logic [31:0] cosine_digits, sine_digits;
  logic [23:0] cosine_high, cosine_low, sine_high, sine_low;

  always_ff @(posedge clk) begin
    cosine_digits <= 32'(booth(22'(cosine)));
    sine_digits <= 32'(booth(22'(sine)));
  end

  assign cosine_high = 24'(cosine_digits[31:16]);
  assign cosine_low = 24'(cosine_digits[15:0]);
  assign sine_high = 24'(sine_digits[31:16]);
  assign sine_low = 24'(sine_digits[15:0]);

  // rotation by the high and low four digits
  logic signed [24:0] gain_high_re, gain_high_im, gain_low_re, gain_low_im;
  logic signed [25:0] delta_high_re, delta_high_im, delta_low_re, delta_low_im;

  always_ff @(posedge clk) begin
    gain_high_re <= 25'(product_short(gain_re, cosine_high, 4) + product_short(gain_im, negate(sine_high), 4));
    gain_high_im <= 25'(product_short(gain_re, sine_high, 4) + product_short(gain_im, cosine_high, 4));
    gain_low_re <= 25'(product_short(gain_re, cosine_low, 4) + product_short(gain_im, negate(sine_low), 4));
    gain_low_im <= 25'(product_short(gain_re, sine_low, 4) + product_short(gain_im, cosine_low, 4));
    delta_high_re <= 26'(product(delta_re, cosine_high, 4) + product(delta_im, negate(sine_high), 4));
    delta_high_im <= 26'(product(delta_re, sine_high, 4) + product(delta_im, cosine_high, 4));
    delta_low_re <= 26'(product(delta_re, cosine_low, 4) + product(delta_im, negate(sine_low), 4));
    delta_low_im <= 26'(product(delta_re, sine_low, 4) + product(delta_im, cosine_low, 4));
  end

  // element and rotated difference; kappa digits
  logic signed [33:0] element_sum_re, element_sum_im;
  logic signed [15:0] element_b_re, element_b_im;
  logic signed [34:0] rotated_re, rotated_im;
  logic [43:0]        kappa_digits;

  assign element_sum_re = (34'(gain_high_re) <<< 8) + 34'(gain_low_re);
  assign element_sum_im = (34'(gain_high_im) <<< 8) + 34'(gain_low_im);

  always_ff @(posedge clk) begin
    element_b_re <= saturate(41'(element_sum_re >>> 14));
    element_b_im <= saturate(41'(element_sum_im >>> 14));
    rotated_re <= (35'(delta_high_re) <<< 8) + 35'(delta_low_re);
    rotated_im <= (35'(delta_high_im) <<< 8) + 35'(delta_low_im);
    kappa_digits <= booth(kappa);
  end

  // phase slope by the high six and low five digits of kappa, the low part added to the rotated difference
  logic [23:0]        kappa_high, kappa_low;
  logic signed [38:0] slope_low_re, slope_low_im;
  logic signed [27:0] slope_high_re, slope_high_im;
  logic signed [15:0] element_c_re, element_c_im;

  assign kappa_high = kappa_digits[43:20];
  assign kappa_low = {4'b0, kappa_digits[19:0]};

  always_ff @(posedge clk) begin
    slope_low_re <= (39'(rotated_re) <<< 2) + 39'(product_short(element_b_im, negate(kappa_low), 5));
    slope_low_im <= (39'(rotated_im) <<< 2) + 39'(product_short(element_b_re, kappa_low, 5));
    slope_high_re <= product_short(element_b_im, kappa_high, 6);
    slope_high_im <= product_short(element_b_re, kappa_high, 6);
    element_c_re <= element_b_re;
    element_c_im <= element_b_im;
  end

  logic signed [38:0] derivative_sum_re, derivative_sum_im;

  always_ff @(posedge clk) begin
    derivative_sum_re <= slope_low_re - (39'(slope_high_re) <<< 10);
    derivative_sum_im <= slope_low_im + (39'(slope_high_im) <<< 10);
    element_re <= element_c_re;
    element_im <= element_c_im;
  end

  // The derivative is saturated after the last register, so that the
  // multiply-accumulate's operand register takes the place of an output
  // register here.
  assign derivative_re = saturate(41'(derivative_sum_re >>> 21));
  assign derivative_im = saturate(41'(derivative_sum_im >>> 21));

endmodule
