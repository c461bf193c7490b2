// Gray-pointer FIFO between the ingress and the core, with its reset handshake
//
// The ingress pushes descriptors and register writes on in_clk and the sequencer reads them on core_clk, in
// stream order. Storage is a flop array on in_clk, read through a mux selected by the core's read pointer, so an
// entry is only read after the synchronized write pointer has passed it. Each end is cleared by its own domain's
// reset or by the other domain's, and only once the other end has acknowledged that it is in reset. That keeps an
// end from seeing the other pointer jump back to zero while it is still live.
module crossing_gray_fifo #(
  parameter int WIDTH = 81
) (
  input  logic             scan_en,

  // write end
  input  logic             in_clk,
  input  logic             wr_end_reset,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_entry,
  output logic             wr_ready,
  output logic             wr_live,

  // read end
  input  logic             core_clk,
  input  logic             rd_end_reset,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_entry,
  input  logic             rd_pop
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [3:0]       wr_binary;
  logic [3:0]       wr_gray;
  logic [3:0]       rd_binary;
  logic [3:0]       rd_gray;
  logic [3:0]       rd_gray_at_in;
  logic [3:0]       wr_gray_at_core;
  logic             rd_reset_at_in;
  logic             wr_reset_at_core;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    gray_to_binary[3] = gray[3];
    gray_to_binary[2] = gray[3] ^ gray[2];
    gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
    gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
  endfunction

  // pointer synchronizers
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    sync_bit u_rd_to_in (
      .clk(in_clk),
      .d  (rd_gray[bit_index]),
      .q  (rd_gray_at_in[bit_index])
    );
    sync_bit u_wr_to_core (
      .clk(core_clk),
      .d  (wr_gray[bit_index]),
      .q  (wr_gray_at_core[bit_index])
    );
  end

  // reset acknowledgements
  // Each end's reset is an OR of two resets, so it is registered before it crosses to avoid a glitch.
  logic wr_reset_q;
  logic rd_reset_q;

  always_ff @(posedge in_clk) begin
    wr_reset_q <= wr_end_reset;
  end

  always_ff @(posedge core_clk) begin
    rd_reset_q <= rd_end_reset;
  end

  sync_bit u_rd_reset_to_in (
    .clk(in_clk),
    .d  (rd_reset_q),
    .q  (rd_reset_at_in)
  );

  sync_bit u_wr_reset_to_core (
    .clk(core_clk),
    .d  (wr_reset_q),
    .q  (wr_reset_at_core)
  );

  // write end
  logic       wr_accept;
  logic [3:0] wr_binary_next;
  logic [3:0] wr_used_next;

  assign wr_accept = wr_valid & ~wr_end_reset;
  assign wr_binary_next = wr_binary + {3'd0, wr_accept};
  assign wr_used_next = wr_binary_next - gray_to_binary(rd_gray_at_in);

  always_ff @(posedge in_clk) begin
    if (wr_end_reset && rd_reset_at_in) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_accept) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Each entry has a gate that opens only for its own write.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk        (in_clk),
      .enable     (wr_accept & (wr_binary[2:0] == 3'(e))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage[e] <= wr_entry;
    end
  end

  // The ready flag is registered and the ingress registers its push, so it must leave room for one more entry.
  always_ff @(posedge in_clk) begin
    if (wr_end_reset || rd_reset_at_in) begin
      wr_ready <= 1'b0;
      wr_live <= 1'b0;
    end else begin
      wr_ready <= (wr_used_next <= 4'd6);
      wr_live <= 1'b1;
    end
  end

  // read end
  logic [3:0] wr_binary_at_core;

  assign wr_binary_at_core = gray_to_binary(wr_gray_at_core);
  assign rd_valid = (wr_binary_at_core != rd_binary) & ~rd_end_reset & ~wr_reset_at_core;
  assign rd_entry = storage[rd_binary[2:0]];

  always_ff @(posedge core_clk) begin
    if (rd_end_reset && wr_reset_at_core) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_pop && rd_valid) begin
      rd_binary <= rd_binary + 4'd1;
      rd_gray <= (rd_binary + 4'd1) ^ ((rd_binary + 4'd1) >> 1);
    end
  end

endmodule
