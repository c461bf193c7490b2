// The kit's gate cell: the enable is latched while the clock is low.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic open_latched;

  always_latch begin
    if (!CLK) begin
      open_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latched;
endmodule
