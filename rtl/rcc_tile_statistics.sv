// Compare-side tile statistics and tile summaries

module rcc_tile_statistics
  import rcc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         restart,
  input  logic                         step,
  input  logic [7:0]                   delta,
  input  logic                         flag,

  input  logic [9:0]                   last_column,
  input  logic [5:0]                   last_tile,
  input  logic [7:0]                   last_row,
  input  logic [11:0]                  last_frame_row,
  input  logic [5:0]                   tiles,

  output logic [5:0]                   tile,
  output logic                         tile_end,
  output logic                         tile_clean,
  output logic [LANE_SUMMARY_BITS-1:0] summary
);

  // Position
  logic [9:0]  column;
  logic [7:0]  row;
  logic [11:0] frame_row;
  logic [7:0]  tile_row;
  logic        row_end;
  logic        column_last;
  logic        row_last;

  rcc_tile_position u_position (
    .clk         (clk),
    .rst_n       (rst_n),
    .step        (step),
    .restart     (restart),
    .last_column (last_column),
    .last_tile   (last_tile),
    .last_row    (last_row),
    .column      (column),
    .tile        (tile),
    .row         (row),
    .column_last (column_last),
    .row_last    (row_last)
  );

  assign row_end = column_last && tile == last_tile;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      frame_row <= '0;
      tile_row <= '0;
    end else if (step && row_end) begin
      frame_row <= frame_row + 12'd1;
      if (row == last_row) begin
        tile_row <= tile_row + 8'd1;
      end
    end
  end

  // The last tile row of a frame can be short
  logic tile_first;

  assign tile_first = column == '0 && row == '0;
  assign tile_end = column_last && (row_last || frame_row == last_frame_row);

  // Largest dE4 and flagged count, read one cycle ahead. Pairs reach this
  // stage at most every other cycle, so the entry written by the previous
  // pixel is always seen.
  logic [15:0] state_read;
  logic [15:0] state_ahead;
  logic [7:0]  largest;
  logic [7:0]  flagged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_ahead <= '0;
    end else begin
      state_ahead <= state_read;
    end
  end

  always_comb begin
    largest = delta;
    flagged = {7'd0, flag};
    if (!tile_first) begin
      if (state_ahead[15:8] > delta) begin
        largest = state_ahead[15:8];
      end
      if (state_ahead[7:0] != 8'd255) begin
        flagged = state_ahead[7:0] + 8'(flag);
      end else begin
        flagged = 8'd255;
      end
    end
  end

  rcc_tile_array #(
    .WIDTH (16)
  ) u_state (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (step),
    .index      (tile),
    .write_data ({largest, flagged}),
    .read_data  (state_read)
  );

  assign tile_clean = flagged == '0;
  assign summary = {tile_row, tiles, tile, largest, flagged};

endmodule
