// Steering lane: 32 channels of the array, one channel per cycle
//
// A command names a channel m and a pass. The lane reads the calibration word
// of the target's interval, interpolates the gain, turns the array phase into
// cosine and sine, forms the element and the derivative and feeds them, with
// the snapshot or the stored vectors, to one complex multiply-accumulate. The
// sum of a product pass leaves 20 cycles after its last command, with the same
// latency in every lane. The table is read seven cycles after a command, so
// that the interpolated gain meets the cosine and sine without further delay.
// AX passes store the target's vectors, and residual passes overwrite the
// residual quarter of the steering store.
module lane
  import aoa_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               in_clk,
  input  logic [2:0]         lane_index,
  input  logic               scan_en,
  input  logic [1:0]         scan_in,
  output logic [1:0]         scan_out,

  input  logic               cmd_valid,
  input  logic               cmd_ctx,
  input  logic [2:0]         cmd_type,
  input  logic [1:0]         cmd_j,
  input  logic [1:0]         cmd_k,
  input  logic [4:0]         cmd_m,
  input  logic               cmd_slot,

  input  logic               prm_valid,
  input  logic               prm_ctx,
  input  logic [1:0]         prm_target,
  input  logic [15:0]        prm_u,
  input  logic [16:0]        prm_sin,
  input  logic [12:0]        prm_cos,

  input  logic               amp_valid,
  input  logic               amp_ctx,
  input  logic [1:0]         amp_target,
  input  logic [13:0]        amp_re,
  input  logic [13:0]        amp_im,
  input  logic [5:0]         amp_shift,

  input  logic               cal_valid,
  input  logic [2:0]         cal_lane,
  input  logic [1:0]         cal_macro,
  input  logic [7:0]         cal_addr,
  input  logic [63:0]        cal_data,

  input  logic               snap_we,
  input  logic [5:0]         snap_addr,
  input  logic [31:0]        snap_data,

  output logic               acc_valid,
  output logic signed [39:0] acc_re,
  output logic signed [39:0] acc_im,
  output logic               table_first,
  output logic               mac_last
);

  localparam int DEPTH = 21;

  // (2n - 191) of local channel 0. The lane is hardened once and placed six
  // times, so its index is a tied input rather than a parameter.
  logic signed [9:0] offset_base;

  assign offset_base = 10'(2 * lane_index) - 10'sd191;

  typedef struct packed {
    logic       valid;
    logic       ctx;
    logic [2:0] kind;
    logic [1:0] j;
    logic [1:0] k;
    logic [4:0] m;
    logic       slot;
  } channel_t;

  function automatic logic signed [9:0] offset(input logic [4:0] m);
    return 10'(12 * m) + offset_base;
  endfunction

  // Radix-4 Booth digits of a 12-bit value, one-hot in four bits each: plus
  // one, minus one, plus two, minus two. Multiplier operands are registered in
  // this form, which keeps the recoding off the multiplier paths.
  function automatic logic [23:0] booth(input logic [11:0] value);
    logic [12:0] bits;
    logic [23:0] digits;
    logic        single, double;
    bits = {value, 1'b0};
    for (int k = 0; k < 6; k++) begin
      single = bits[2 * k + 1] ^ bits[2 * k];
      double = (bits[2 * k + 2] ^ bits[2 * k + 1]) & ~(bits[2 * k + 1] ^ bits[2 * k]);
      digits[4 * k] = single & !bits[2 * k + 2];
      digits[4 * k + 1] = single & bits[2 * k + 2];
      digits[4 * k + 2] = double & !bits[2 * k + 2];
      digits[4 * k + 3] = double & bits[2 * k + 2];
    end
    return digits;
  endfunction

  // Up to six digits times a 17-bit operand. A negative partial product is
  // the inverted one plus one. Each partial product has its sign bit inverted
  // and its sign extension folded into one constant, so the rows stay 18 bits
  // wide.
  function automatic logic signed [28:0] product(input logic signed [16:0] value, input logic [23:0] digits,
                                                 input int count);
    logic [17:0] single, double, term;
    logic [28:0] total;
    single = {value[16], value};
    double = {value, 1'b0};
    total = '0;
    for (int k = 0; k < count; k++) begin
      term = ({18{digits[4 * k]}} & single) | ({18{digits[4 * k + 1]}} & ~single)
             | ({18{digits[4 * k + 2]}} & double) | ({18{digits[4 * k + 3]}} & ~double);
      total = total + (29'({~term[17], term[16:0]}) << (2 * k))
              + (29'(digits[4 * k + 1] | digits[4 * k + 3]) << (2 * k)) - (29'd1 << (17 + 2 * k));
    end
    return signed'(total);
  endfunction

  // lane clock gate
  logic gated_clk;
  logic cal_here;
  logic busy;
  logic clock_enable;

  // The even stages hold the complement of the channel, so that every stage takes the inverted output of the
  // one before it as it is. channel[n] is stage n as a true value, whichever way it is held.
  channel_t stage [1:DEPTH];
  channel_t stage_n [1:DEPTH];
  channel_t channel [1:DEPTH];

  always_comb begin
    for (int n = 1; n <= DEPTH; n++) begin
      channel[n] = (n % 2 == 0) ? ~stage_n[n] : stage[n];
    end
  end

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // Calibration writes are registered once at the lane's input, where the
  // write data fans out to the four macros.
  logic        cal_write_valid;
  logic [1:0]  cal_write_macro;
  logic [7:0]  cal_write_address;
  logic [63:0] cal_write_data;

  assign cal_here = cal_valid && cal_lane == lane_index;

  always_comb begin
    busy = table_first;
    for (int n = 1; n <= DEPTH; n++) begin
      busy = busy || channel[n].valid;
    end
  end

  // The gate stays open through reset so that every reset flop sees it.
  assign clock_enable = rst || busy || cmd_valid || prm_valid || amp_valid || cal_here || cal_write_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // channel pipeline
  always_ff @(posedge gated_clk) begin
    stage[1] <= '{valid: cmd_valid, ctx: cmd_ctx, kind: cmd_type, j: cmd_j, k: cmd_k, m: cmd_m, slot: cmd_slot};
    for (int n = 2; n <= DEPTH; n++) begin
      if (n % 2 == 0) begin
        stage_n[n] <= ~stage[n - 1];
      end else begin
        stage[n] <= ~stage_n[n - 1];
      end
    end
    if (rst) begin
      for (int n = 1; n <= DEPTH; n++) begin
        if (n % 2 == 0) begin
          stage_n[n].valid <= 1'b1;
        end else begin
          stage[n].valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cal_write_valid <= 1'b0;
    end else begin
      cal_write_valid <= cal_here;
    end
  end

  always_ff @(posedge gated_clk) begin
    cal_write_macro <= cal_macro;
    cal_write_address <= cal_addr;
    cal_write_data <= cal_data;
  end

  // parameter banks
  logic [4:0]         interval;
  logic signed [16:0] sine_step;
  logic [10:0]        fraction;
  logic [12:0]        cosine_step;
  logic signed [13:0] amplitude_re;
  logic signed [13:0] amplitude_im;
  logic [5:0]         amplitude_shift;

  lane_params u_params (
    .clk              (gated_clk),
    .scan_en          (scan_en),
    .prm_valid        (prm_valid),
    .prm_ctx          (prm_ctx),
    .prm_target       (prm_target),
    .prm_u            (prm_u),
    .prm_sin          (prm_sin),
    .prm_cos          (prm_cos),
    .amp_valid        (amp_valid),
    .amp_ctx          (amp_ctx),
    .amp_target       (amp_target),
    .amp_re           (amp_re),
    .amp_im           (amp_im),
    .amp_shift        (amp_shift),
    .phase_ctx        (channel[1].ctx),
    .phase_target     (channel[1].k),
    .sine             (sine_step),
    .table_ctx        (channel[6].ctx),
    .table_target     (channel[6].k),
    .interval         (interval),
    .fraction_ctx     (channel[9].ctx),
    .fraction_target  (channel[9].k),
    .fraction         (fraction),
    .kappa_ctx        (channel[11].ctx),
    .kappa_target     (channel[11].k),
    .cosine           (cosine_step),
    .amplitude_ctx    (channel[16].ctx),
    .amplitude_target (channel[16].k),
    .amplitude_re     (amplitude_re),
    .amplitude_im     (amplitude_im),
    .amplitude_shift  (amplitude_shift)
  );

  // calibration table reads and writes
  logic        table_read;
  logic [4:0]  table_interval;
  logic [3:0]  cal_enable;
  logic [3:0]  cal_write;
  logic [7:0]  cal_address [4];
  logic [63:0] cal_read_data [4];

  // The interval is looked up a cycle ahead of the read.
  always_ff @(posedge gated_clk) begin
    table_interval <= interval;
  end

  assign table_read = channel[7].valid && channel[7].kind != PASS_RR;

  // A write and a read never meet, because the table is written only while
  // no detection is in flight.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      cal_write[b] = cal_write_valid && cal_write_macro == 2'(b);
      cal_enable[b] = cal_write[b] || (table_read && channel[7].m[4:3] == 2'(b));
      cal_address[b] = cal_write[b] ? cal_write_address : {channel[7].m[2:0], table_interval};
    end
  end

  cal_table_ram u_cal0 (
    .clk        (gated_clk),
    .enable     (cal_enable[0]),
    .write      (cal_write[0]),
    .address    (cal_address[0]),
    .write_data (cal_write_data),
    .read_data  (cal_read_data[0])
  );

  cal_table_ram u_cal1 (
    .clk        (gated_clk),
    .enable     (cal_enable[1]),
    .write      (cal_write[1]),
    .address    (cal_address[1]),
    .write_data (cal_write_data),
    .read_data  (cal_read_data[1])
  );

  cal_table_ram u_cal2 (
    .clk        (gated_clk),
    .enable     (cal_enable[2]),
    .write      (cal_write[2]),
    .address    (cal_address[2]),
    .write_data (cal_write_data),
    .read_data  (cal_read_data[2])
  );

  cal_table_ram u_cal3 (
    .clk        (gated_clk),
    .enable     (cal_enable[3]),
    .write      (cal_write[3]),
    .address    (cal_address[3]),
    .write_data (cal_write_data),
    .read_data  (cal_read_data[3])
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      table_first <= 1'b0;
    end else begin
      table_first <= table_read && channel[7].m == 5'd0;
    end
  end

  // table read registers
  logic [63:0] cal_word [4];
  logic [1:0]  cal_select;

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 4; b++) begin
      cal_word[b] <= cal_read_data[b];
    end
    cal_select <= channel[8].m[4:3];
  end

  // gain interpolation
  logic [63:0]        word;
  logic [23:0]        fraction_a;
  logic signed [15:0] low_re_a, low_im_a;
  logic signed [16:0] delta_re_a, delta_im_a;
  logic signed [15:0] low_re_b, low_im_b;
  // The gain step's middle stage holds the complement, taken from the inverted output of the stage before it.
  logic signed [16:0] delta_re_b_n, delta_im_b_n;
  logic signed [28:0] step_re_b, step_im_b;
  logic signed [15:0] gain_re_c, gain_im_c;
  logic signed [16:0] delta_re_c, delta_im_c;

  assign word = cal_word[cal_select];

  // The fraction is looked up a cycle ahead to keep the bank off the multiplier path.
  always_ff @(posedge gated_clk) begin
    fraction_a <= booth({1'b0, fraction});
    low_re_a <= word[15:0];
    low_im_a <= word[31:16];
    delta_re_a <= 17'(signed'(word[47:32])) - 17'(signed'(word[15:0]));
    delta_im_a <= 17'(signed'(word[63:48])) - 17'(signed'(word[31:16]));
  end

  always_ff @(posedge gated_clk) begin
    step_re_b <= product(delta_re_a, fraction_a, 6);
    step_im_b <= product(delta_im_a, fraction_a, 6);
    low_re_b <= low_re_a;
    low_im_b <= low_im_a;
    delta_re_b_n <= ~delta_re_a;
    delta_im_b_n <= ~delta_im_a;
  end

  // The interpolated gain lies between the two table gains, so 16 bits hold it.
  always_ff @(posedge gated_clk) begin
    gain_re_c <= low_re_b + 16'(step_re_b >>> 11);
    gain_im_c <= low_im_b + 16'(step_im_b >>> 11);
    delta_re_c <= ~delta_re_b_n;
    delta_im_c <= ~delta_im_b_n;
  end

  // array phase and its slope
  logic [19:0]        phase_offset;
  logic signed [16:0] phase_sine;
  logic [17:0]        phase;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic [19:0]        kappa_offset;
  logic [12:0]        kappa_cosine;
  logic signed [21:0] kappa;


  // Both multiplier operands are registered a cycle ahead, so that the
  // bank lookups stay off the multiplier paths.
  always_ff @(posedge gated_clk) begin
    phase_offset <= 20'(booth(12'(offset(channel[1].m))));
    phase_sine <= sine_step;
  end

  // the phase wraps at one turn
  always_ff @(posedge gated_clk) begin
    phase <= 18'(product(phase_sine, 24'(phase_offset), 5));
  end

  lane_cordic u_cordic (
    .clk    (gated_clk),
    .phase  (phase),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge gated_clk) begin
    kappa_offset <= 20'(booth(12'(offset(channel[11].m))));
    kappa_cosine <= cosine_step;
  end

  always_ff @(posedge gated_clk) begin
    kappa <= 22'(product(17'({1'b0, kappa_cosine}), 24'(kappa_offset), 5));
  end

  // element and derivative
  logic signed [15:0] element_re, element_im;
  logic signed [15:0] derivative_re, derivative_im;

  lane_formation u_formation (
    .clk           (gated_clk),
    .cosine        (cosine),
    .sine          (sine),
    .gain_re       (gain_re_c),
    .gain_im       (gain_im_c),
    .delta_re      (delta_re_c),
    .delta_im      (delta_im_c),
    .kappa         (kappa),
    .element_re    (element_re),
    .element_im    (element_im),
    .derivative_re (derivative_re),
    .derivative_im (derivative_im)
  );

  // snapshot store
  logic        sample_read;
  logic [31:0] sample_read_data;
  logic [31:0] sample;

  assign sample_read = channel[14].valid
                       && (channel[14].kind == PASS_AX || channel[14].kind == PASS_DX
                           || (channel[14].kind == PASS_RES && channel[14].k == 2'd0));

  snapshot_ram u_snapshot (
    .write_clk     (in_clk),
    .write_enable  (snap_we),
    .write_address (snap_addr),
    .write_data    (snap_data),
    .read_clk      (gated_clk),
    .read_enable   (sample_read),
    .read_address  ({channel[14].slot, channel[14].m}),
    .read_data     (sample_read_data)
  );

  always_ff @(posedge gated_clk) begin
    sample <= sample_read_data;
  end

  // steering store
  logic        pair_read;
  logic        residual_read;
  logic        steering_read;
  logic [6:0]  steering_read_address;
  logic [63:0] steering_read_data;
  logic [63:0] steering;
  logic        vector_write;
  logic        residual_valid;
  logic [31:0] residual;
  logic        steering_write;
  logic [6:0]  steering_write_address;
  logic [63:0] steering_write_data;

  assign pair_read = (channel[14].kind == PASS_AA || channel[14].kind == PASS_DA || channel[14].kind == PASS_DD)
                     && channel[14].j != channel[14].k;
  assign residual_read = channel[14].kind == PASS_RR || (channel[14].kind == PASS_RES && channel[14].k != 2'd0);
  assign steering_read = channel[14].valid && (pair_read || residual_read);
  assign steering_read_address = {residual_read ? 2'd3 : channel[14].j, channel[14].m};

  // AX passes write five cycles earlier in the pipeline than residual passes.
  // The two never meet, because a residual pass is followed only by another
  // residual pass or by the RR pass.
  assign vector_write = channel[16].valid && channel[16].kind == PASS_AX;
  assign steering_write = vector_write || residual_valid;
  assign steering_write_address = residual_valid ? {2'd3, channel[21].m} : {channel[16].k, channel[16].m};
  assign steering_write_data = residual_valid ? {32'b0, residual}
                                              : {derivative_im, derivative_re, element_im, element_re};

  steering_ram u_steering (
    .clk           (gated_clk),
    .write_enable  (steering_write),
    .write_address (steering_write_address),
    .write_data    (steering_write_data),
    .read_enable   (steering_read),
    .read_address  (steering_read_address),
    .read_data     (steering_read_data)
  );

  always_ff @(posedge gated_clk) begin
    steering <= steering_read_data;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst) begin
      assert (!(vector_write && residual_valid));
    end
  end

  // multiply-accumulate
  lane_mac u_mac (
    .clk             (gated_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .valid           (channel[16].valid),
    .kind            (channel[16].kind),
    .same_target     (channel[16].j == channel[16].k),
    .first_target    (channel[16].k == 2'd0),
    .first_channel   (channel[16].m == 5'd0),
    .last_channel    (channel[16].m == 5'd31),
    .element_re      (element_re),
    .element_im      (element_im),
    .derivative_re   (derivative_re),
    .derivative_im   (derivative_im),
    .sample          (sample),
    .steering        (steering),
    .amplitude_re    (amplitude_re),
    .amplitude_im    (amplitude_im),
    .amplitude_shift (amplitude_shift),
    .acc_valid       (acc_valid),
    .acc_re          (acc_re),
    .acc_im          (acc_im),
    .residual_valid  (residual_valid),
    .residual        (residual)
  );

  assign mac_last = acc_valid;

endmodule
