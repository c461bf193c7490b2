// Snapshot store: one 64x64 two-clock macro, samples in the low half
module snapshot_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [31:0] read_data
);

  logic [63:0] macro_read_data;

  // the upper half is written as zero and never read
  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({32'b0, write_data}),
    .wmask_in  ({64{1'b1}})
  );

  assign read_data = macro_read_data[31:0];

endmodule
