// Refit sample output: simplex of the candidate CMYK and its camera mean

module rcc_refit_sampler
  import rcc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,

  input  logic                   start,
  input  logic [4*INK_BITS-1:0]  start_cmyk,
  input  logic [RGB_BITS-1:0]    start_mean,
  output logic                   busy,

  output logic                   smp_valid,
  input  logic                   smp_ready,
  output logic [SAMPLE_BITS-1:0] smp_data
);

  localparam int WAIT_BITS = $clog2(LOCATOR_LATENCY + 1);

  logic [4*INK_BITS-1:0] cmyk;
  logic [RGB_BITS-1:0]   mean;
  logic                  sample_clk;

  rcc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      cmyk <= '0;
      mean <= '0;
    end else begin
      cmyk <= start_cmyk;
      mean <= start_mean;
    end
  end

  // The locator sees the same CMYK for as long as we are busy, so its
  // output registers hold the sample until it leaves.
  logic                         locator_valid;
  logic [5*NODE_BITS-1:0]       nodes;
  logic [5*WEIGHT_BITS-1:0]     weights;

  rcc_simplex_locator u_locator (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (busy),
    .in_cmyk     (cmyk),
    .out_valid   (locator_valid),
    .out_nodes   (nodes),
    .out_weights (weights)
  );

  // Wait for the locator
  logic [WAIT_BITS-1:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      smp_valid <= 1'b0;
      wait_count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      wait_count <= WAIT_BITS'(LOCATOR_LATENCY);
    end else if (smp_valid) begin
      if (smp_ready) begin
        busy <= 1'b0;
        smp_valid <= 1'b0;
      end
    end else if (busy) begin
      if (wait_count == '0) begin
        smp_valid <= 1'b1;
      end else begin
        wait_count <= wait_count - 1'b1;
      end
    end
  end

  assign smp_data = {mean, weights, nodes};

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
      assert (test_mode || !(start && busy));
      assert (test_mode || !smp_valid || locator_valid);
    end
  end

endmodule
