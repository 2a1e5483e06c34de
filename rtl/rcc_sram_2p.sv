// Table bank, 1024 x 32 dual-port SRAM
module rcc_sram_2p (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [9:0]  a_address,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [9:0]  b_address,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata
);

  logic a_active;
  logic b_active;

  assign a_active = a_enable && !test_mode;
  assign b_active = b_enable && !test_mode;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_active),
    .A_WEN       (a_active && a_write),
    .A_REN       (a_active && !a_write),
    .A_ADDR      (a_address),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_active),
    .B_WEN       (b_active && b_write),
    .B_REN       (b_active && !b_write),
    .B_ADDR      (b_address),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
