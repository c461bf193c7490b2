// Behavioural model of the 256x64 single-port macro
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];
  int          record;

  initial record = activity_record::enrol($sformatf("%m"));

  always @(posedge clk) begin
    activity_record::clock_edges[record]++;
    if (ce_in && we_in) begin
      activity_record::writes[record]++;
      activity_record::write_address[record] = addr_in;
    end
    if (ce_in && !we_in) begin
      activity_record::reads[record]++;
      activity_record::read_address[record] = addr_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
