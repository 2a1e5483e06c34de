package rcc_pkg;

  // Lane pixel rate: one pixel every CYCLES_PER_PIXEL cycles (2 or 3)
  localparam int CYCLES_PER_PIXEL = 2;

  // Geometry
  localparam int LANE_COLUMNS = 1000;
  localparam int LANES = 4;
  localparam int MAX_TILE_COLUMNS = 40;
  localparam int NODE_COUNT = 2401;

  // Word widths
  localparam int INK_BITS = 8;
  localparam int CHANNEL_BITS = 10;
  localparam int RGB_BITS = 3 * CHANNEL_BITS;
  localparam int REF_PIXEL_BITS = 5 * INK_BITS;
  localparam int NODE_BITS = 12;
  localparam int WEIGHT_BITS = 9;
  localparam int BANK_ADDR_BITS = 10;
  localparam int COLUMN_BITS = 3 * RGB_BITS;
  localparam int SAMPLE_BITS = 5 * NODE_BITS + 5 * WEIGHT_BITS + RGB_BITS;
  localparam int LANE_SUMMARY_BITS = 36;
  localparam int CFG_ADDR_BITS = 5;
  localparam int CFG_DATA_BITS = 12;

  // Fixed latency of rcc_simplex_locator, input register to output register
  localparam int LOCATOR_LATENCY = 3;

  // Lane configuration bus addresses
  localparam logic [4:0] CFG_FRAME_HEIGHT = 5'd0;
  localparam logic [4:0] CFG_TILE_WIDTH = 5'd1;
  localparam logic [4:0] CFG_TILE_HEIGHT = 5'd2;
  localparam logic [4:0] CFG_THRESHOLD = 5'd3;
  localparam logic [4:0] CFG_BLUR_CENTRE = 5'd4;
  localparam logic [4:0] CFG_BLUR_EDGE = 5'd5;
  localparam logic [4:0] CFG_BLUR_CORNER = 5'd6;
  localparam logic [4:0] CFG_SPOT_R1 = 5'd8;
  localparam logic [4:0] CFG_SPOT_G1 = 5'd12;
  localparam logic [4:0] CFG_SPOT_B1 = 5'd16;

endpackage
