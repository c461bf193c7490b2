// Clock-domain crossing between the ingress (in_clk) and the core (core_clk)
//
// One Gray-pointer FIFO carries descriptors and register writes in stream order, the two slot-busy bits go back
// to the ingress through synchronizers, and each domain's reset is synchronized into the other. The ingress
// learns that the core is in reset from core_in_reset_sync, and status_fresh stays low after either reset until
// both FIFO ends have left it, so the slot status it then sees was sampled after the reset.
module crossing (
  input  logic        in_clk,
  input  logic        in_rst_n,
  input  logic        in_rst,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst,
  input  logic        scan_en,

  // ingress side
  input  logic        fifo_wr_valid,
  input  logic [80:0] fifo_wr_entry,
  output logic        fifo_wr_ready,
  output logic [1:0]  core_busy_sync,
  output logic        core_in_reset_sync,
  output logic        status_fresh,

  // core side
  output logic        fifo_valid,
  output logic [80:0] fifo_entry,
  input  logic        fifo_pop,
  input  logic [1:0]  core_busy
);

  logic core_rst_at_in;
  logic in_rst_at_core;

  // each reset into the other domain
  reset_sync u_core_reset_at_in (
    .clk     (in_clk),
    .rst_n_in(core_rst_n),
    .rst_out (core_rst_at_in)
  );

  reset_sync u_in_reset_at_core (
    .clk     (core_clk),
    .rst_n_in(in_rst_n),
    .rst_out (in_rst_at_core)
  );

  assign core_in_reset_sync = core_rst_at_in;

  // stream-order FIFO
  crossing_gray_fifo #(
    .WIDTH(81)
  ) u_fifo (
    .scan_en     (scan_en),
    .in_clk      (in_clk),
    .wr_end_reset(in_rst | core_rst_at_in),
    .wr_valid    (fifo_wr_valid),
    .wr_entry    (fifo_wr_entry),
    .wr_ready    (fifo_wr_ready),
    .wr_live     (status_fresh),
    .core_clk    (core_clk),
    .rd_end_reset(core_rst | in_rst_at_core),
    .rd_valid    (fifo_valid),
    .rd_entry    (fifo_entry),
    .rd_pop      (fifo_pop)
  );

  // slot status
  sync_bit u_busy0 (
    .clk(in_clk),
    .d  (core_busy[0]),
    .q  (core_busy_sync[0])
  );

  sync_bit u_busy1 (
    .clk(in_clk),
    .d  (core_busy[1]),
    .q  (core_busy_sync[1])
  );

endmodule
