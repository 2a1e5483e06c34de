// rcc_tile_statistics with assertions that ignore test_mode: a bad input on which +test=shift_refit must fail
// Compare-side tile statistics and tile summaries

module rcc_tile_statistics
  import rcc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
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

  // The restart comes from the compare stall, and every position flag feeds
  // that stall back. We take the restart one cycle late to keep both out of
  // one path. The pipeline is empty at a frame start and the first result is
  // many cycles behind, so no step can meet the late restart.
  logic restart_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_delayed <= 1'b0;
    end else begin
      restart_delayed <= restart;
    end
  end

  // Position
  logic [9:0]  column;
  logic [7:0]  row;
  logic [11:0] frame_row;
  logic [7:0]  tile_row;
  logic        row_end;
  logic        tile_row_end;
  logic        column_last;
  logic        row_last;

  rcc_tile_position u_position (
    .clk         (clk),
    .rst_n       (rst_n),
    .step        (step),
    .restart     (restart_delayed),
    .last_column (last_column),
    .last_tile   (last_tile),
    .last_row    (last_row),
    .column      (column),
    .tile        (tile),
    .row         (row),
    .column_last (column_last),
    .row_last    (row_last)
  );

  // Position flags, registered so that the stall sees no comparator. Each
  // flag trails its counters by one cycle. That is safe because results
  // reach this stage at most every other cycle, and nothing reads a flag
  // without a step. The frame's last tile row can be short, so a tile also
  // ends on the frame's last row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_end <= 1'b0;
      tile_row_end <= 1'b0;
      tile_end <= 1'b0;
    end else begin
      row_end <= column_last && tile == last_tile;
      tile_row_end <= column_last && tile == last_tile && row_last;
      tile_end <= column_last && (row_last || frame_row == last_frame_row);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_delayed) begin
      frame_row <= '0;
      tile_row <= '0;
    end else if (step && row_end) begin
      frame_row <= frame_row + 12'd1;
      if (tile_row_end) begin
        tile_row <= tile_row + 8'd1;
      end
    end
  end

  logic tile_first;

  assign tile_first = column == '0 && row == '0;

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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .write      (step),
    .index      (tile),
    .write_data ({largest, flagged}),
    .read_data  (state_read)
  );

  assign tile_clean = flagged == '0;
  assign summary = {tile_row, tiles, tile, largest, flagged};

  // Step spacing
  logic step_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_previous <= 1'b0;
    end else begin
      step_previous <= step;
    end
  end

  // The assertions count from the first whole reset, since the state before it
  // is arbitrary. At the top the pixel reset reaches the lanes through a
  // three-stage synchronizer and a register stage, which start at random in a
  // netlist, so the lane's rst_n may fall and rise again in the first four
  // cycles before it stays low: a reset counts once rst_n has been low for four
  // cycles in a row. Nothing but the assertions reads these flops.
  //
  // Every check also passes while test_mode is 1, since shift and capture leave
  // the flops arbitrary. The test procedure leaves test mode with the resets
  // low, so the checks resume once that reset ends. The term sits in each
  // assertion and not in the guard, because synthesis builds the guard and
  // these flops before it purges them, and any change there renames and
  // reorders the netlist.
  logic [2:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (!rst_n && reset_cycles >= 3'd3) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && step) begin
      assert (!step_previous);
      assert (!restart_delayed);
      assert (!restart);
    end
  end

endmodule
