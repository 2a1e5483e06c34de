// Shift clock stagger for the five scan groups
module rcc_shift_stagger #(
  // About 0.57 ns rising per cell at the slow corner, so a step is about 4.0 ns
  parameter int CELLS_PER_STEP = 7
) (
  input  logic       clk_shift,
  input  logic       scan_en,
  output logic [4:0] group_clk
);

  localparam int STEPS = 4;

  logic [STEPS*CELLS_PER_STEP:0] tap;

  assign tap[0] = clk_shift;

  // delay line
  for (genvar i = 0; i < STEPS * CELLS_PER_STEP; i++) begin : g_delay
    (* keep, dont_touch = "true" *)
    sg13g2_dlygate4sd3_1 u_cell (
      .A(tap[i]),
      .X(tap[i+1])
    );
  end

  // group clocks
  assign group_clk[0] = clk_shift;

  for (genvar g = 1; g <= STEPS; g++) begin : g_group
    (* keep, dont_touch = "true" *)
    rcc_clock_mux u_select (
      .clk0   (clk_shift),
      .clk1   (tap[g*CELLS_PER_STEP]),
      .select (scan_en),
      .clk_out(group_clk[g])
    );
  end

endmodule
