// Lane tile summaries to image tile columns, lanes 0 to 3 in turn
module rcc_summary_merger
  import rcc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,

  // Lanes
  input  logic [3:0]                     lane_valid,
  output logic [3:0]                     lane_ready,
  input  logic [4*LANE_SUMMARY_BITS-1:0] lane_data,

  // Summary pins
  output logic                           sum_valid,
  input  logic                           sum_ready,
  output logic [31:0]                    sum_data
);

  // Input register
  // The ready of the lane whose turn it is comes from a flop and drops for the cycle after
  // each summary is taken, so no path runs from a lane pin back to a lane pin. Summaries
  // come at most four per tile width, so one register at half rate is enough. The summary
  // loads whenever the register is empty, which keeps sum_valid off the 36 enables.
  logic [1:0]                   lane;
  logic                         take;
  logic                         held_valid;
  logic                         held_valid_next;
  logic [1:0]                   held_lane;
  logic [LANE_SUMMARY_BITS-1:0] summary;
  logic                         merged_ready;
  logic                         push;

  assign take = |(lane_valid & lane_ready);
  assign push = held_valid && merged_ready;
  assign held_valid_next = take || (held_valid && !push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= '0;
      lane_ready <= '0;
      held_valid <= 1'b0;
      held_lane <= '0;
      summary <= '0;
    end else begin
      held_valid <= held_valid_next;
      lane_ready <= '0;
      if (!held_valid) begin
        summary <= lane_data[lane*LANE_SUMMARY_BITS +: LANE_SUMMARY_BITS];
      end
      if (take) begin
        lane <= lane + 2'd1;
        held_lane <= lane;
      end else if (!held_valid_next) begin
        lane_ready[lane] <= 1'b1;
      end
    end
  end

  // Strips 1 and 3 run right to left
  logic [7:0] tiles;
  logic [7:0] local_tile;
  logic [7:0] tile_column;

  assign tiles = {2'b00, summary[27:22]};
  assign local_tile = {2'b00, summary[21:16]};

  always_comb begin
    case (held_lane)
      2'd0: tile_column = local_tile;
      2'd1: tile_column = {tiles[6:0], 1'b0} - 8'd1 - local_tile;
      2'd2: tile_column = {tiles[6:0], 1'b0} + local_tile;
      default: tile_column = {tiles[5:0], 2'b00} - 8'd1 - local_tile;
    endcase
  end

  rcc_skid_buffer #(
    .WIDTH(32)
  ) u_output (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (held_valid),
    .in_ready (merged_ready),
    .in_data  ({summary[35:28], tile_column, summary[15:0]}),
    .out_valid(sum_valid),
    .out_ready(sum_ready),
    .out_data (sum_data)
  );

  // The assertions count from the first reset, since the state before it is
  // arbitrary: a netlist started from all ones fired single_ready before the
  // reset had reached the lanes. Nothing but the assertions reads this flop.
  //
  // The assertions are also off while test_mode is 1, since shift and capture
  // leave the flops arbitrary. The test procedure leaves test mode with the
  // resets low, so they resume once that reset ends. Synthesis builds this
  // flop before it purges it, so any change to it renames and reorders the
  // netlist.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  single_ready: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) $onehot0(lane_ready));

endmodule
