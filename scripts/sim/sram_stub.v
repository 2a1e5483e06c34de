// Port-only stand-ins for the lane's SRAM macros
// The stub holds no contents, so every read port is unknown, as the macro is after power-up.

`timescale 1ns/1ps

module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [9:0] A_ADDR,
  input [31:0] A_DIN,
  input A_DLY,
  output [31:0] A_DOUT,
  input [31:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [9:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN,
  input [31:0] A_BIST_BM,
  input B_CLK,
  input B_MEN,
  input B_WEN,
  input B_REN,
  input [9:0] B_ADDR,
  input [31:0] B_DIN,
  input B_DLY,
  output [31:0] B_DOUT,
  input [31:0] B_BM,
  input B_BIST_CLK,
  input B_BIST_EN,
  input B_BIST_MEN,
  input B_BIST_WEN,
  input B_BIST_REN,
  input [9:0] B_BIST_ADDR,
  input [31:0] B_BIST_DIN,
  input [31:0] B_BIST_BM
);

  assign A_DOUT = {32{1'bx}};
  assign B_DOUT = {32{1'bx}};

endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [9:0] A_ADDR,
  input [63:0] A_DIN,
  input A_DLY,
  output [63:0] A_DOUT,
  input [63:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [9:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM
);

  assign A_DOUT = {64{1'bx}};

endmodule
