// Ingress stream parser on in_clk
//
// Beats are registered at the port with a skid register behind tready, then parsed one at a time. A detection
// claims the lowest free slot at its header and writes its 48 body beats into the lanes' snapshot stores, four
// channels a beat, each into a different lane. Its descriptor goes into the crossing FIFO when the packet ends,
// flagged malformed for a bin count of zero, an early tlast or a missing one. Each write beat of a configuration
// packet becomes one FIFO entry, and a packet of any other type is dropped.
module ingress
  import aoa_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // snapshot writes, one port per lane
  output logic [5:0]   snap_we,
  output logic [5:0]   snap_addr0,
  output logic [5:0]   snap_addr1,
  output logic [5:0]   snap_addr2,
  output logic [5:0]   snap_addr3,
  output logic [5:0]   snap_addr4,
  output logic [5:0]   snap_addr5,
  output logic [31:0]  snap_data0,
  output logic [31:0]  snap_data1,
  output logic [31:0]  snap_data2,
  output logic [31:0]  snap_data3,
  output logic [31:0]  snap_data4,
  output logic [31:0]  snap_data5,

  // crossing
  output logic         fifo_wr_valid,
  output logic [80:0]  fifo_wr_entry,
  input  logic         fifo_wr_ready,
  input  logic [1:0]   core_busy_sync,
  input  logic         core_in_reset_sync,
  input  logic         status_fresh
);

  localparam int BODY_BEATS = CHANNELS / 4;

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_DETECTION,
    PARSE_CONFIG,
    PARSE_DROP
  } parse_state_t;

  // datapath clock gate
  logic head_valid;
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (head_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // port registers and skid
  logic         ready_q;
  logic [127:0] head_data;
  logic         head_last;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         accept;
  logic         consume;
  logic         head_free;
  logic         skid_valid_next;

  assign s_axis_tready = ready_q;
  assign accept = s_axis_tvalid & ready_q;
  assign head_free = consume | ~head_valid;
  assign skid_valid_next = skid_valid ? ~head_free : (accept & ~head_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      ready_q <= ~skid_valid_next & ~core_in_reset_sync & status_fresh;
    end
  end

  // Port data stays on the free-running clock, so no port input reaches a gated flop.
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_valid) begin
        head_data <= skid_data;
        head_last <= skid_last;
      end else if (accept) begin
        head_data <= s_axis_tdata;
        head_last <= s_axis_tlast;
      end
    end
    if (accept && !head_free) begin
      skid_data <= s_axis_tdata;
      skid_last <= s_axis_tlast;
    end
  end

  // header fields
  logic [7:0]  header_type;
  logic [11:0] header_range;
  logic [11:0] header_doppler;
  logic [1:0]  header_bin_count;
  logic [23:0] header_bins;

  assign header_type = head_data[127:120];
  assign header_range = head_data[119:108];
  assign header_doppler = head_data[107:96];
  assign header_bin_count = head_data[25:24];
  assign header_bins = head_data[23:0];

  // slot status
  logic [1:0] pending;
  logic [1:0] slot_busy;
  logic       slot_free;
  logic       free_slot;

  assign slot_busy = pending | core_busy_sync;
  assign slot_free = ~(slot_busy[0] & slot_busy[1]);
  assign free_slot = slot_busy[0];

  // parser
  parse_state_t state;
  logic [5:0]   beat;
  logic [2:0]   lane_base;
  logic [4:0]   local_base;
  logic         slot;
  logic         malformed;
  logic [11:0]  range_bin;
  logic [11:0]  doppler_bin;
  logic [1:0]   bin_count;
  logic [23:0]  coarse_bins;
  logic         live;
  logic         is_header;
  logic         is_detection;
  logic         is_config;
  logic         body_end;
  logic         push_descriptor;
  logic         push_write;
  logic         claim;

  assign live = status_fresh & ~core_in_reset_sync;
  assign is_header = state == PARSE_HEADER;
  assign is_detection = is_header & (header_type == PACKET_DETECTION);
  assign is_config = is_header & (header_type == PACKET_CONFIG);
  assign body_end = (state == PARSE_DETECTION) & (head_last | (beat == 6'(BODY_BEATS)));
  assign push_descriptor = (is_detection & head_last) | body_end;
  assign push_write = state == PARSE_CONFIG;
  assign claim = is_detection;

  always_comb begin
    consume = head_valid & live;
    if (is_detection && !slot_free) begin
      consume = 1'b0;
    end
    if ((push_descriptor || push_write) && !fifo_wr_ready) begin
      consume = 1'b0;
    end
  end

  // Beats that were held in the port and skid registers when the core reset came. Each belongs to a packet
  // that the reset cut off, so the parser drops them all, whatever their tlast, and then the rest of the packet
  // of the last one.
  logic [1:0] held_drops;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_drops <= 2'd0;
    end else if (core_in_reset_sync) begin
      held_drops <= {1'b0, head_valid} + {1'b0, skid_valid};
    end else if (consume && held_drops != 2'd0) begin
      held_drops <= held_drops - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PARSE_HEADER;
    end else if (core_in_reset_sync) begin
      // Drop the rest of a packet that the core reset cut off, beats held in the port and skid registers
      // included.
      if (state != PARSE_HEADER || head_valid) begin
        state <= PARSE_DROP;
      end
    end else if (consume) begin
      case (state)
        PARSE_HEADER: begin
          if (!head_last && is_detection) begin
            state <= PARSE_DETECTION;
          end else if (!head_last && is_config) begin
            state <= PARSE_CONFIG;
          end else if (!head_last) begin
            state <= PARSE_DROP;
          end
        end
        PARSE_DETECTION: begin
          if (head_last) begin
            state <= PARSE_HEADER;
          end else if (body_end) begin
            state <= PARSE_DROP;
          end
        end
        default: begin
          if (head_last && held_drops <= 2'd1) begin
            state <= PARSE_HEADER;
          end
        end
      endcase
    end
  end

  // body position: channel 4 * (beat - 1) is channel local_base of lane lane_base
  logic [2:0] lane_step;
  logic       local_carry;

  assign lane_step = (lane_base >= 3'd2) ? (lane_base - 3'd2) : (lane_base + 3'd4);
  assign local_carry = lane_base >= 3'd2;

  always_ff @(posedge clk) begin
    if (consume && is_header) begin
      beat <= 6'd1;
      lane_base <= 3'd0;
      local_base <= 5'd0;
    end else if (consume && state == PARSE_DETECTION) begin
      beat <= beat + 6'd1;
      lane_base <= lane_step;
      local_base <= local_base + {4'd0, local_carry};
    end
  end

  always_ff @(posedge clk) begin
    if (consume && is_header) begin
      slot <= free_slot;
      malformed <= header_bin_count == 2'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (consume && is_header) begin
      range_bin <= header_range;
      doppler_bin <= header_doppler;
      bin_count <= header_bin_count;
      coarse_bins <= header_bins;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || core_in_reset_sync) begin
      pending <= 2'b00;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (consume && claim && free_slot == 1'(index)) begin
          pending[index] <= 1'b1;
        end else if (core_busy_sync[index]) begin
          pending[index] <= 1'b0;
        end
      end
    end
  end

  // FIFO entries
  logic [80:0] descriptor;
  logic [80:0] write_entry;

  always_comb begin
    descriptor = '0;
    if (is_header) begin
      descriptor[51] = free_slot;
      descriptor[50] = 1'b1;
      descriptor[49:38] = header_range;
      descriptor[37:26] = header_doppler;
      descriptor[25:24] = header_bin_count;
      descriptor[23:0] = header_bins;
    end else begin
      descriptor[51] = slot;
      descriptor[50] = malformed | ~head_last | (beat != 6'(BODY_BEATS));
      descriptor[49:38] = range_bin;
      descriptor[37:26] = doppler_bin;
      descriptor[25:24] = bin_count;
      descriptor[23:0] = coarse_bins;
    end
  end

  assign write_entry = {1'b1, head_data[127:112], head_data[63:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wr_valid <= 1'b0;
    end else begin
      fifo_wr_valid <= consume & (push_descriptor | push_write);
    end
  end

  // The entry register has a gate of its own and holds the complement of the entry, which the FIFO's storage
  // takes from its inverted output without an inverter.
  logic [80:0] fifo_wr_entry_n;
  logic        entry_clk;

  assign fifo_wr_entry = ~fifo_wr_entry_n;

  clock_gate u_entry_gate (
    .clk        (gated_clk),
    .enable     (consume & (push_write | push_descriptor)),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (push_write) begin
      fifo_wr_entry_n <= ~write_entry;
    end else begin
      fifo_wr_entry_n <= ~descriptor;
    end
  end

  // snapshot writes: lane l takes word (l - lane_base) mod 6 of the beat when that is below 4
  logic [5:0]  write_lane;
  logic [5:0]  write_addr_n [LANES];
  logic [31:0] write_data_n [LANES];
  logic [2:0]  word_offset [LANES];
  logic [5:0]  lane_wraps;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_wraps[lane] = 3'(lane) < lane_base;
      word_offset[lane] = lane_wraps[lane] ? 3'(lane) + 3'd6 - lane_base : 3'(lane) - lane_base;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_lane <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        write_lane[lane] <= consume && state == PARSE_DETECTION && word_offset[lane] < 3'd4;
      end
    end
  end

  // The write registers have a gate of their own and hold the complement, so that the lanes' pins are driven
  // straight from the inverted outputs.
  logic write_clk;

  clock_gate u_write_gate (
    .clk        (gated_clk),
    .enable     (consume & (state == PARSE_DETECTION)),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_addr_n[lane] <= ~{slot, local_base + {4'd0, lane_wraps[lane]}};
      write_data_n[lane] <= ~head_data[32 * word_offset[lane][1:0] +: 32];
    end
  end

  assign snap_we = write_lane;
  assign snap_addr0 = ~write_addr_n[0];
  assign snap_addr1 = ~write_addr_n[1];
  assign snap_addr2 = ~write_addr_n[2];
  assign snap_addr3 = ~write_addr_n[3];
  assign snap_addr4 = ~write_addr_n[4];
  assign snap_addr5 = ~write_addr_n[5];
  assign snap_data0 = ~write_data_n[0];
  assign snap_data1 = ~write_data_n[1];
  assign snap_data2 = ~write_data_n[2];
  assign snap_data3 = ~write_data_n[3];
  assign snap_data4 = ~write_data_n[4];
  assign snap_data5 = ~write_data_n[5];

endmodule
