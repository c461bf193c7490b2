// Target parameters of one lane for two contexts and three targets
module lane_params (
  input  logic               clk,
  input  logic               scan_en,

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

  // Every bank holds the complement of its entries, so that the lookups take the flip-flops' inverted outputs
  // as they are.
  logic [1:0][2:0][15:0] angle_n;
  logic [1:0][2:0][16:0] sine_bank_n;
  logic [1:0][2:0][12:0] cosine_bank_n;
  logic [1:0][2:0][13:0] re_bank_n;
  logic [1:0][2:0][13:0] im_bank_n;
  logic [1:0][2:0][5:0]  shift_bank_n;

  // one gate for each entry's parameters and one for its amplitude
  for (genvar c = 0; c < 2; c++) begin : g_context
    for (genvar t = 0; t < 3; t++) begin : g_target
      logic parameter_clk;
      logic amplitude_clk;

      clock_gate u_parameter_gate (
        .clk        (clk),
        .enable     (prm_valid & (prm_ctx == 1'(c)) & (prm_target == 2'(t))),
        .test_enable(scan_en),
        .gated_clk  (parameter_clk)
      );

      always_ff @(posedge parameter_clk) begin
        angle_n[c][t] <= ~prm_u;
        sine_bank_n[c][t] <= ~prm_sin;
        cosine_bank_n[c][t] <= ~prm_cos;
      end

      clock_gate u_amplitude_gate (
        .clk        (clk),
        .enable     (amp_valid & (amp_ctx == 1'(c)) & (amp_target == 2'(t))),
        .test_enable(scan_en),
        .gated_clk  (amplitude_clk)
      );

      always_ff @(posedge amplitude_clk) begin
        re_bank_n[c][t] <= ~amp_re;
        im_bank_n[c][t] <= ~amp_im;
        shift_bank_n[c][t] <= ~amp_shift;
      end
    end
  end

  // Lookups. Target 3 has no entry and is never looked up, and it would read target 2.
  always_comb begin
    case (table_target)
      2'd0: interval = ~angle_n[table_ctx][0][15:11];
      2'd1: interval = ~angle_n[table_ctx][1][15:11];
      default: interval = ~angle_n[table_ctx][2][15:11];
    endcase
    case (phase_target)
      2'd0: sine = ~sine_bank_n[phase_ctx][0];
      2'd1: sine = ~sine_bank_n[phase_ctx][1];
      default: sine = ~sine_bank_n[phase_ctx][2];
    endcase
    case (fraction_target)
      2'd0: fraction = ~angle_n[fraction_ctx][0][10:0];
      2'd1: fraction = ~angle_n[fraction_ctx][1][10:0];
      default: fraction = ~angle_n[fraction_ctx][2][10:0];
    endcase
    case (kappa_target)
      2'd0: cosine = ~cosine_bank_n[kappa_ctx][0];
      2'd1: cosine = ~cosine_bank_n[kappa_ctx][1];
      default: cosine = ~cosine_bank_n[kappa_ctx][2];
    endcase
    case (amplitude_target)
      2'd0: begin
        amplitude_re = ~re_bank_n[amplitude_ctx][0];
        amplitude_im = ~im_bank_n[amplitude_ctx][0];
        amplitude_shift = ~shift_bank_n[amplitude_ctx][0];
      end
      2'd1: begin
        amplitude_re = ~re_bank_n[amplitude_ctx][1];
        amplitude_im = ~im_bank_n[amplitude_ctx][1];
        amplitude_shift = ~shift_bank_n[amplitude_ctx][1];
      end
      default: begin
        amplitude_re = ~re_bank_n[amplitude_ctx][2];
        amplitude_im = ~im_bank_n[amplitude_ctx][2];
        amplitude_shift = ~shift_bank_n[amplitude_ctx][2];
      end
    endcase
  end

endmodule
