// tiny_block with chain 0's end gated by the inverse of test_mode, which stops the shift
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
 wire test_mode_inverted;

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
 sg13g2_buf_2 hold1 (.A(q1),
    .X(q1_buffered));
 sg13g2_and2_1 gate1 (.A(d_in),
    .B(q0),
    .X(d2));
 sg13g2_sdfrbpq_1 f2 (.Q(q2),
    .CLK(clk_buffered),
    .D(d2),
    .RESET_B(rst_n),
    .SCD(q1_buffered),
    .SCE(scan_en));
 sg13g2_inv_1 input2 (.A(test_mode),
    .Y(test_mode_inverted));
 sg13g2_and2_1 scan_out_gate_0 (.A(q2),
    .B(test_mode_inverted),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 g0 (.Q(r0),
    .CLK(clk_gated),
    .D(q2),
    .RESET_B(reset_high),
    .SCD(scan_in[1]),
    .SCE(scan_en));
 sg13g2_inv_1 inv1 (.A(r0),
    .Y(r0_n));
 sg13g2_inv_1 inv2 (.A(r0_n),
    .Y(r0_p));
 sg13g2_dlygate4sd3_1 hold2 (.A(r0_p),
    .X(r0_delayed));
 sg13g2_sdfrbpq_1 g1 (.Q(r1),
    .CLK(clk_gated),
    .D(r0),
    .RESET_B(reset_high),
    .SCD(r0_delayed),
    .SCE(scan_en));
 sg13g2_nand2_1 gate2 (.A(q2),
    .B(r1),
    .Y(q_out));
 assign scan_out[1] = r1;
endmodule
