// Register writes taken from the crossing FIFO: calibration table and solver settings
module sequencer_config
  import aoa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [15:0] write_address,
  input  logic [63:0] write_data_n,

  // calibration writes, registered twice on their way to the lanes
  output logic        cal_valid,
  output logic [2:0]  cal_lane,
  output logic [1:0]  cal_macro,
  output logic [7:0]  cal_addr,
  output logic [63:0] cal_data,

  output logic [15:0] cfg_tol,
  output logic [2:0]  cfg_cap,
  output logic [20:0] cfg_rho
);

  // address decode
  logic       is_calibration;
  logic [7:0] channel;
  logic [4:0] interval;
  logic [4:0] local_channel;
  logic [2:0] lane;
  logic [15:0] channel_product;

  assign is_calibration = write_address <= REG_CAL_LAST;
  assign channel = write_address[12:5];
  assign interval = write_address[4:0];

  // channel / 6 as (channel * 171) >> 10, exact for every channel below 256
  assign channel_product = channel * 8'd171;
  assign local_channel = channel_product[14:10];
  assign lane = 3'(channel - 8'(local_channel) * 8'd6);

  // calibration pipeline
  logic        decode_valid;
  logic [2:0]  decode_lane;
  logic [1:0]  decode_macro;
  logic [7:0]  decode_addr;
  logic [63:0] decode_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
      cal_valid <= 1'b0;
    end else begin
      decode_valid <= write_valid & is_calibration;
      cal_valid <= decode_valid;
    end
  end

  // The calibration data is held as its complement at the lanes' side, so that it leaves the flip-flops'
  // inverted outputs as the true value.
  logic [63:0] cal_data_n;
  logic        decode_clk;
  logic        cal_clk;

  assign cal_data = ~cal_data_n;

  clock_gate u_decode_gate (
    .clk        (clk),
    .enable     (write_valid & is_calibration),
    .test_enable(scan_en),
    .gated_clk  (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_lane <= lane;
    decode_macro <= local_channel[4:3];
    decode_addr <= {local_channel[2:0], interval};
    decode_data <= ~write_data_n;
  end

  clock_gate u_cal_gate (
    .clk        (clk),
    .enable     (decode_valid),
    .test_enable(scan_en),
    .gated_clk  (cal_clk)
  );

  always_ff @(posedge cal_clk) begin
    cal_lane <= decode_lane;
    cal_macro <= decode_macro;
    cal_addr <= decode_addr;
    cal_data_n <= ~decode_data;
  end

  // solver settings
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_tol <= STEP_TOL_RESET;
      cfg_cap <= ITER_CAP_RESET;
      cfg_rho <= ORDER_RATIO_RESET;
    end else if (write_valid) begin
      case (write_address)
        REG_STEP_TOL: cfg_tol <= ~write_data_n[15:0];
        REG_ITER_CAP: begin
          if (write_data_n[2:0] == 3'b111) begin
            cfg_cap <= 3'd1;
          end else if (~write_data_n[2:0] > 3'd4) begin
            cfg_cap <= 3'd4;
          end else begin
            cfg_cap <= ~write_data_n[2:0];
          end
        end
        REG_ORDER_RATIO: cfg_rho <= ~write_data_n[20:0];
        default: ;
      endcase
    end
  end

endmodule
