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
  output logic [7:0] row
);

  logic [9:0] column_count;
  logic [5:0] tile_count;
  logic [7:0] row_count;

  // A restarted pixel stands at the frame origin whatever the counters hold
  assign column = restart ? '0 : column_count;
  assign tile = restart ? '0 : tile_count;
  assign row = restart ? '0 : row_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_count <= '0;
      tile_count <= '0;
      row_count <= '0;
    end else if (step) begin
      column_count <= column + 10'd1;
      tile_count <= tile;
      row_count <= row;
      if (column == last_column) begin
        column_count <= '0;
        tile_count <= tile + 6'd1;
        if (tile == last_tile) begin
          tile_count <= '0;
          row_count <= (row == last_row) ? '0 : row + 8'd1;
        end
      end
    end else if (restart) begin
      column_count <= '0;
      tile_count <= '0;
      row_count <= '0;
    end
  end

endmodule
