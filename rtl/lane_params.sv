// Target parameters of one lane for two contexts and three targets
module lane_params (
  input  logic               clk,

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

  input  logic               phase_ctx,
  input  logic [1:0]         phase_target,
  output logic signed [16:0] sine,

  input  logic               table_ctx,
  input  logic [1:0]         table_target,
  output logic [4:0]         interval,

  input  logic               fraction_ctx,
  input  logic [1:0]         fraction_target,
  output logic [10:0]        fraction,

  input  logic               kappa_ctx,
  input  logic [1:0]         kappa_target,
  output logic [12:0]        cosine,

  input  logic               amplitude_ctx,
  input  logic [1:0]         amplitude_target,
  output logic signed [13:0] amplitude_re,
  output logic signed [13:0] amplitude_im,
  output logic [5:0]         amplitude_shift
);

  logic [15:0] angle [8];
  logic [16:0] sine_bank [8];
  logic [12:0] cosine_bank [8];
  logic [13:0] re_bank [8];
  logic [13:0] im_bank [8];
  logic [5:0]  shift_bank [8];

  // Entries 3 and 7 (target 3) are never written.
  function automatic logic [2:0] entry(input logic ctx, input logic [1:0] target);
    return {ctx, target};
  endfunction

  always_ff @(posedge clk) begin
    if (prm_valid && prm_target != 2'd3) begin
      angle[entry(prm_ctx, prm_target)] <= prm_u;
      sine_bank[entry(prm_ctx, prm_target)] <= prm_sin;
      cosine_bank[entry(prm_ctx, prm_target)] <= prm_cos;
    end
  end

  always_ff @(posedge clk) begin
    if (amp_valid && amp_target != 2'd3) begin
      re_bank[entry(amp_ctx, amp_target)] <= amp_re;
      im_bank[entry(amp_ctx, amp_target)] <= amp_im;
      shift_bank[entry(amp_ctx, amp_target)] <= amp_shift;
    end
  end

  // lookups
  assign interval = angle[entry(table_ctx, table_target)][15:11];
  assign sine = sine_bank[entry(phase_ctx, phase_target)];
  assign fraction = angle[entry(fraction_ctx, fraction_target)][10:0];
  assign cosine = cosine_bank[entry(kappa_ctx, kappa_target)];
  assign amplitude_re = re_bank[entry(amplitude_ctx, amplitude_target)];
  assign amplitude_im = im_bank[entry(amplitude_ctx, amplitude_target)];
  assign amplitude_shift = shift_bank[entry(amplitude_ctx, amplitude_target)];

endmodule
