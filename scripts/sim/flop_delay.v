// Kit flops with 10 ps from clock to output
// The kit models switch Q in zero time, so in Icarus a flop behind a deeper clock tree
// takes its neighbour's new Q and a bit is lost. The checks rename every flop in their
// own copy of the netlist to these wrappers.

`timescale 1ns/1ps

module sg13g2_dfrbp_1_delayed (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B;
  wire   q_cell, q_n_cell;

  sg13g2_dfrbp_1 u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B));

  assign #0.01 Q = q_cell;
  assign #0.01 Q_N = q_n_cell;
endmodule

module sg13g2_dfrbp_2_delayed (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B;
  wire   q_cell, q_n_cell;

  sg13g2_dfrbp_2 u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B));

  assign #0.01 Q = q_cell;
  assign #0.01 Q_N = q_n_cell;
endmodule

module sg13g2_dfrbpq_1_delayed (Q, CLK, D, RESET_B);
  output Q;
  input  CLK, D, RESET_B;
  wire   q_cell;

  sg13g2_dfrbpq_1 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B));

  assign #0.01 Q = q_cell;
endmodule

module sg13g2_dfrbpq_2_delayed (Q, CLK, D, RESET_B);
  output Q;
  input  CLK, D, RESET_B;
  wire   q_cell;

  sg13g2_dfrbpq_2 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B));

  assign #0.01 Q = q_cell;
endmodule

module sg13g2_sdfrbp_1_delayed (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell, q_n_cell;

  sg13g2_sdfrbp_1 u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #0.01 Q = q_cell;
  assign #0.01 Q_N = q_n_cell;
endmodule

module sg13g2_sdfrbp_2_delayed (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell, q_n_cell;

  sg13g2_sdfrbp_2 u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #0.01 Q = q_cell;
  assign #0.01 Q_N = q_n_cell;
endmodule

module sg13g2_sdfrbpq_1_delayed (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell;

  sg13g2_sdfrbpq_1 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #0.01 Q = q_cell;
endmodule

module sg13g2_sdfrbpq_2_delayed (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell;

  sg13g2_sdfrbpq_2 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #0.01 Q = q_cell;
endmodule

module sg13g2_sdfbbp_1_delayed (Q, Q_N, CLK, D, RESET_B, SCD, SCE, SET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE, SET_B;
  wire   q_cell, q_n_cell;

  sg13g2_sdfbbp_1 u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE), .SET_B(SET_B));

  assign #0.01 Q = q_cell;
  assign #0.01 Q_N = q_n_cell;
endmodule
