// Lane tile summaries to image tile columns, lanes 0 to 3 in turn
module rcc_summary_merger
  import rcc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Lanes
  input  logic [3:0]                     lane_valid,
  output logic [3:0]                     lane_ready,
  input  logic [4*LANE_SUMMARY_BITS-1:0] lane_data,

  // Summary pins
  output logic                           sum_valid,
  input  logic                           sum_ready,
  output logic [31:0]                    sum_data
);

  logic [1:0]                   lane;
  logic [LANE_SUMMARY_BITS-1:0] summary;
  logic [7:0]                   tiles;
  logic [7:0]                   local_tile;
  logic [7:0]                   tile_column;
  logic                         merged_ready;
  logic                         push;

  assign summary = lane_data[lane*LANE_SUMMARY_BITS +: LANE_SUMMARY_BITS];
  assign tiles = {2'b00, summary[27:22]};
  assign local_tile = {2'b00, summary[21:16]};

  // Strips 1 and 3 run right to left
  always_comb begin
    case (lane)
      2'd0: tile_column = local_tile;
      2'd1: tile_column = {tiles[6:0], 1'b0} - 8'd1 - local_tile;
      2'd2: tile_column = {tiles[6:0], 1'b0} + local_tile;
      default: tile_column = {tiles[5:0], 2'b00} - 8'd1 - local_tile;
    endcase
  end

  assign push = lane_valid[lane] && merged_ready;

  always_comb begin
    lane_ready = '0;
    lane_ready[lane] = push;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= '0;
    end else if (push) begin
      lane <= lane + 2'd1;
    end
  end

  rcc_skid_buffer #(
    .WIDTH(32)
  ) u_output (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (lane_valid[lane]),
    .in_ready (merged_ready),
    .in_data  ({summary[35:28], tile_column, summary[15:0]}),
    .out_valid(sum_valid),
    .out_ready(sum_ready),
    .out_data (sum_data)
  );

endmodule
