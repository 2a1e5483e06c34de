// tiny_block cut off inside an instance
module tiny_block (clk,
    rst_n,
    scan_en,
    test_mode,
    d_in,
    q_out,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input d_in;
 output q_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire reset_high;
 wire clk_buffered;
 wire clk_gated;
 wire in0;
 wire q0;
 wire q1;
 wire q1_buffered;
 wire q2;
 wire d2;
 wire r0;
 wire r0_n;
 wire r0_p;
 wire r0_delayed;
 wire r1;

 sg13g2_tiehi tie_reset (.L_HI(reset_high));
 sg13g2_buf_4 clkbuf_0 (.A(clk),
    .X(clk_buffered));
 sg13g2_slgcp_1 clock_gate (.GATE(q0),
    .CLK(clk),
    .SCE(scan_en),
    .GCLK(clk_gated));
 sg13g2_buf_1 input1 (.A(scan_in[0]),
    .X(in0));
 sg13g2_sdfrbpq_1 \f0_reg[0]  (.Q(q0),
    .CLK(clk),
    .D(d_in),
    .RESET_B(reset_high),
    .SCD(in0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 f1 (.Q(q1),
    .CLK(clk),
    .D(q0),
    .RESET_B(reset_high),
    .SCD(q0),
    .SCE(scan_en));
 sg13g2_buf_2 hold1 (.A(q1)
