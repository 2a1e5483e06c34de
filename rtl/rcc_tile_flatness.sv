// Reference-side flatness of every tile column and candidate detection

module rcc_tile_flatness
  import rcc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,

  input  logic                      pixel_valid,
  input  logic                      pixel_sof,
  input  logic [REF_PIXEL_BITS-1:0] pixel_data,
  input  logic [9:0]                last_column,
  input  logic [5:0]                last_tile,
  input  logic [7:0]                last_row,

  output logic                      take_valid,
  output logic [5:0]                take_tile,
  output logic [4*INK_BITS-1:0]     take_cmyk
);

  // Input register
  logic                      current_valid;
  logic                      current_sof;
  logic [REF_PIXEL_BITS-1:0] current_data;
  logic                      data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_sof <= 1'b0;
    end else begin
      current_valid <= pixel_valid;
      current_sof <= pixel_valid && pixel_sof;
    end
  end

  rcc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pixel_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      current_data <= '0;
    end else begin
      current_data <= pixel_data;
    end
  end

  // Position
  logic [9:0] column;
  logic [5:0] tile;
  logic [7:0] row;

  rcc_tile_position u_position (
    .clk         (clk),
    .rst_n       (rst_n),
    .step        (current_valid),
    .restart     (current_sof),
    .last_column (last_column),
    .last_tile   (last_tile),
    .last_row    (last_row),
    .column      (column),
    .tile        (tile),
    .row         (row),
    .column_last (),
    .row_last    ()
  );

  // Flatness state, read one cycle ahead
  logic [4*INK_BITS-1:0] cmyk;
  logic                  spot_clear;
  logic                  tile_first;
  logic                  tile_last;
  logic                  flat_next;
  logic [4*INK_BITS:0]   state_read;
  logic [4*INK_BITS:0]   state_ahead;

  assign cmyk = current_data[REF_PIXEL_BITS-1:INK_BITS];
  assign spot_clear = current_data[INK_BITS-1:0] == '0;
  assign tile_first = column == '0 && row == '0;
  assign tile_last = column == last_column && row == last_row;

  // A non-flat tile keeps loading the pixel's CMYK. Its reference value no
  // longer matters, and the entry needs no hold path.
  assign flat_next = spot_clear && (tile_first || (state_ahead[4*INK_BITS] && state_ahead[4*INK_BITS-1:0] == cmyk));

  rcc_tile_array #(
    .WIDTH (4*INK_BITS + 1)
  ) u_state (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .write      (current_valid),
    .index      (tile),
    .write_data ({flat_next, cmyk}),
    .read_data  (state_read)
  );

  // The entry is read in the idle cycle before each pixel. This relies on
  // reference pixels arriving at most every other cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_ahead <= '0;
    end else begin
      state_ahead <= state_read;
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
    if (rst_n && reset_seen && current_valid) begin
      assert (test_mode || !pixel_valid);
    end
  end

  // Full flat tile at its last pixel
  assign take_valid = current_valid && tile_last && flat_next;
  assign take_tile = tile;
  assign take_cmyk = cmyk;

endmodule
