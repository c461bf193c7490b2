// Shared sizes and codes of the estimator
package aoa_pkg;

  localparam int LANES = 6;
  localparam int CHANNELS = 192;
  localparam int LANE_CHANNELS = CHANNELS / LANES;

  // pass types
  localparam logic [2:0] PASS_AX = 3'd0;
  localparam logic [2:0] PASS_AA = 3'd1;
  localparam logic [2:0] PASS_DA = 3'd2;
  localparam logic [2:0] PASS_DX = 3'd3;
  localparam logic [2:0] PASS_DD = 3'd4;
  localparam logic [2:0] PASS_RES = 3'd5;
  localparam logic [2:0] PASS_RR = 3'd6;

  // phases
  localparam logic [1:0] PHASE_ITER = 2'd0;
  localparam logic [1:0] PHASE_EVAL = 2'd1;
  localparam logic [1:0] PHASE_RESID = 2'd2;

  // packet types
  localparam logic [7:0] PACKET_DETECTION = 8'hD1;
  localparam logic [7:0] PACKET_CONFIG = 8'hC5;
  localparam logic [7:0] PACKET_RESULT = 8'hA0;

  // register addresses
  localparam logic [15:0] REG_CAL_LAST = 16'h17FF;
  localparam logic [15:0] REG_STEP_TOL = 16'h2000;
  localparam logic [15:0] REG_ITER_CAP = 16'h2001;
  localparam logic [15:0] REG_ORDER_RATIO = 16'h2002;

  // register reset values
  localparam logic [15:0] STEP_TOL_RESET = 16'd16;
  localparam logic [2:0] ITER_CAP_RESET = 3'd4;
  localparam logic [20:0] ORDER_RATIO_RESET = 21'h07E000;

  // pass tag fields
  localparam int TAG_W = 13;

  // longest allowed time from a phase's last accumulate to the next table read
  localparam int LOOP_BUDGET = 96;

endpackage
