// Tile position of the pixel in a local row-major stream

module rcc_tile_position (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       step,
  input  logic       restart,
  input  logic [9:0] last_column,
  input  logic [5:0] last_tile,
  input  logic [7:0] last_row,
  output logic [9:0] column,
  output logic [5:0] tile,
  output logic [7:0] row,
  output logic       column_last,
  output logic       row_last
);

  logic [9:0] column_count;
  logic [5:0] tile_count;
  logic [7:0] row_count;
  logic       count_last;

  // A restarted pixel stands at the frame origin whatever the counters hold
  assign column = restart ? '0 : column_count;
  assign tile = restart ? '0 : tile_count;
  assign row = restart ? '0 : row_count;

  // column == last_column, kept one step ahead because it gates the whole compare stall.
  // It must not look at restart, which comes from the compare stall itself and would
  // close a combinational loop. Every frame ends on a row's last column, so the count
  // is 0 and count_last is 0 (a tile is at least 25 wide) whenever a frame restarts.
  assign column_last = count_last;

  // Only read together with column_last, which is never set for a restarted pixel,
  // so the count alone serves and the restart loop stays open here too.
  assign row_last = row_count == last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_count <= '0;
      tile_count <= '0;
      row_count <= '0;
      count_last <= 1'b0;
    end else if (step) begin
      column_count <= column + 10'd1;
      count_last <= (column + 10'd1 == last_column);
      tile_count <= tile;
      row_count <= row;
      if (column_last) begin
        column_count <= '0;
        count_last <= (last_column == '0);
        tile_count <= tile + 6'd1;
        if (tile == last_tile) begin
          tile_count <= '0;
          row_count <= (row == last_row) ? '0 : row + 8'd1;
        end
      end
    end else if (restart) begin
      column_count <= '0;
      count_last <= (last_column == '0);
      tile_count <= '0;
      row_count <= '0;
    end
  end

endmodule
