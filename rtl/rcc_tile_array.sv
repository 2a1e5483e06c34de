// Per-tile-column register array on gated clocks

module rcc_tile_array
  import rcc_pkg::*;
#(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             write,
  input  logic [5:0]       index,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  logic [MAX_TILE_COLUMNS-1:0][WIDTH-1:0] entries;
  logic [WIDTH-1:0] load_data;

  // Every entry shares one load bus. Reset opens every gate and drives the
  // bus to zero, which keeps the reset synchronous without a mux per entry.
  assign load_data = rst_n ? write_data : '0;

  for (genvar k = 0; k < MAX_TILE_COLUMNS; k++) begin : g_entry
    logic entry_clk;
    logic entry_load;
    logic [WIDTH-1:0] value;

    assign entry_load = !rst_n || (write && index == 6'(k));

    rcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= load_data;
    end

    assign entries[k] = value;
  end

  assign read_data = (index < 6'(MAX_TILE_COLUMNS)) ? entries[index] : '0;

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
    if (rst_n && reset_seen && write) begin
      assert (test_mode || index < 6'(MAX_TILE_COLUMNS));
    end
  end

endmodule
