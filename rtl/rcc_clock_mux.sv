// Clock select, kit mux cell
module rcc_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  (* keep, dont_touch = "true" *)
  sg13g2_mux2_2 u_cell (
    .A0(clk0),
    .A1(clk1),
    .S (select),
    .X (clk_out)
  );

endmodule
