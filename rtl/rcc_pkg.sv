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

  // Carry-save arithmetic of the refit engine, in rows as wide as a product
  localparam int ROW_BITS = 21;

  typedef logic [ROW_BITS-1:0] row_t;

  typedef struct packed {
    row_t sum;
    row_t carry;
  } carry_save_t;

  function automatic carry_save_t add_rows(input row_t a, input row_t b, input row_t c);
    carry_save_t result;
    result.sum = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // Kogge-Stone adder of a sum row and a carry row
  function automatic row_t carry_propagate(input carry_save_t rows);
    row_t g;
    row_t p;
    g = rows.sum & rows.carry;
    p = rows.sum ^ rows.carry;
    for (int span = 1; span < ROW_BITS; span = span * 2) begin
      for (int i = ROW_BITS - 1; i >= span; i--) begin
        g[i] = g[i] | (p[i] & g[i - span]);
        p[i] = p[i] & p[i - span];
      end
    end
    return rows.sum ^ rows.carry ^ {g[ROW_BITS-2:0], 1'b0};
  endfunction

endpackage
