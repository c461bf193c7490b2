// Behavioural model of the 128x64 two-clock register file macro
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  int          record;

  initial record = activity_record::enrol($sformatf("%m"));

  // activity on the read clock, and writes
  always @(posedge rclk) begin
    activity_record::clock_edges[record]++;
    if (ren_in) begin
      activity_record::reads[record]++;
      activity_record::read_address[record] = 8'(raddr_in);
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      activity_record::writes[record]++;
      activity_record::write_address[record] = 8'(waddr_in);
    end
  end

  // write of the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // synchronous read
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
