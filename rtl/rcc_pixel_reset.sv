// Pixel reset: synchronized both ways, then one register stage per lane and one for the top
module rcc_pixel_reset (
  input  logic       clk,
  input  logic       rst_pixel_n,
  input  logic       test_mode,
  output logic [3:0] rst_lane_n,
  output logic       rst_top_n
);

  logic synced_n;

  // Assertion is synchronized as well, so no flop of the pixel domain sees the pin directly.
  rcc_sync #(
    .STAGES(3)
  ) u_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .in   (rst_pixel_n),
    .out  (synced_n)
  );

  // One flop per lane and one for the top, each kept apart so that synthesis does not merge
  // them into a single driver for the whole pixel domain.
  logic [3:0] lane_stage_n;
  logic       top_stage_n;

  (* keep *)
  always_ff @(posedge clk) begin
    lane_stage_n[0] <= synced_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    lane_stage_n[1] <= synced_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    lane_stage_n[2] <= synced_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    lane_stage_n[3] <= synced_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    top_stage_n <= synced_n;
  end

  // test mode bypass
  assign rst_lane_n = test_mode ? {4{rst_pixel_n}} : lane_stage_n;
  assign rst_top_n = test_mode ? rst_pixel_n : top_stage_n;

endmodule
