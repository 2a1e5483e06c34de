// Per-tile-column register array on gated clocks

module rcc_tile_array
  import rcc_pkg::*;
#(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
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

  // The assertions count from the first reset, since the state before it is
  // arbitrary: at the top, whose pixel reset reaches the lanes through a
  // synchronizer and a register stage, a netlist started from random values
  // fired them in the first cycles. Nothing but the assertions reads this flop.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && write) begin
      assert (index < 6'(MAX_TILE_COLUMNS));
    end
  end

endmodule
