// Two-place holding register for refit candidates, with their camera means
//
// A candidate enters when the reference passes the last pixel of a full flat
// tile and leaves when the compare side passes the same pixel. The camera
// mean of a tile is finished one line earlier on the camera side, which can
// be just before or just after the candidate enters. We keep the newest mean
// in a pending register and move it into the place when the tiles match, or
// write it into a place that is still waiting for it.

module rcc_refit_candidates
  import rcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  take_valid,
  input  logic [5:0]            take_tile,
  input  logic [4*INK_BITS-1:0] take_cmyk,

  input  logic                  mean_valid,
  input  logic [5:0]            mean_tile,
  input  logic [RGB_BITS-1:0]   mean_rgb,

  input  logic                  pass_valid,
  input  logic [5:0]            pass_tile,
  output logic                  pass_hit,
  output logic                  pass_mean_ready,
  output logic [4*INK_BITS-1:0] pass_cmyk,
  output logic [RGB_BITS-1:0]   pass_mean
);

  logic [1:0]                  place_valid;
  logic [1:0][5:0]             place_tile;
  logic [1:0][4*INK_BITS-1:0]  place_cmyk;
  logic [1:0][RGB_BITS-1:0]    place_mean;
  logic [1:0]                  place_mean_ready;

  logic                        pending_valid;
  logic [5:0]                  pending_tile;
  logic [RGB_BITS-1:0]         pending_mean;

  // Mean for a new candidate
  logic                        mean_now;
  logic                        mean_pending;
  logic                        take_mean_ready;
  logic [RGB_BITS-1:0]         take_mean;

  assign mean_now = mean_valid && mean_tile == take_tile;
  assign mean_pending = pending_valid && pending_tile == take_tile;
  assign take_mean_ready = mean_now || mean_pending;
  assign take_mean = mean_now ? mean_rgb : pending_mean;

  // Place selection and matches
  logic [1:0] take_into;
  logic [1:0] pass_match;
  logic [1:0] fill_match;

  assign take_into[0] = take_valid && !place_valid[0];
  assign take_into[1] = take_valid && place_valid[0] && !place_valid[1];

  for (genvar k = 0; k < 2; k++) begin : g_match
    assign pass_match[k] = place_valid[k] && place_tile[k] == pass_tile;
    assign fill_match[k] = place_valid[k] && !place_mean_ready[k] && mean_valid && place_tile[k] == mean_tile;
  end

  assign pass_hit = |pass_match;
  assign pass_mean_ready = pass_match[1] ? place_mean_ready[1] : place_mean_ready[0];
  assign pass_cmyk = pass_match[1] ? place_cmyk[1] : place_cmyk[0];
  assign pass_mean = pass_match[1] ? place_mean[1] : place_mean[0];

  // Places
  for (genvar k = 0; k < 2; k++) begin : g_place
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        place_valid[k] <= 1'b0;
        place_tile[k] <= '0;
        place_cmyk[k] <= '0;
        place_mean[k] <= '0;
        place_mean_ready[k] <= 1'b0;
      end else if (take_into[k]) begin
        place_valid[k] <= 1'b1;
        place_tile[k] <= take_tile;
        place_cmyk[k] <= take_cmyk;
        place_mean[k] <= take_mean;
        place_mean_ready[k] <= take_mean_ready;
      end else begin
        if (pass_valid && pass_match[k]) begin
          place_valid[k] <= 1'b0;
        end
        if (fill_match[k]) begin
          place_mean[k] <= mean_rgb;
          place_mean_ready[k] <= 1'b1;
        end
      end
    end
  end

  // Newest finished mean
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_tile <= '0;
      pending_mean <= '0;
    end else if (mean_valid) begin
      pending_valid <= 1'b1;
      pending_tile <= mean_tile;
      pending_mean <= mean_rgb;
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
    if (rst_n && reset_seen) begin
      assert (test_mode || !(pass_match[0] && pass_match[1]));
    end
  end

endmodule
