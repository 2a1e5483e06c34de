// Line buffer, 1024 x 64 single-port SRAM
module rcc_sram_1p (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic active;

  assign active = enable && !test_mode;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (active),
    .A_WEN       (active && write),
    .A_REN       (active && !write),
    .A_ADDR      (address),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
