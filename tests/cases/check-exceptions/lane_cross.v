// The lane of lane.v with its input also at a plain flop, an SRAM address pin and a scan data pin
module case_lane (clk,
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
 wire scan_enable;
 wire d_buffered;
 wire d0;
 wire q0;
 wire q1;
 wire r0;
 wire clk_gated;
 wire p0;
 wire c0;
 wire [9:0] sram_address;
 wire [31:0] sram_data;

 sg13g2_tiehi tie_reset (.L_HI(reset_high));
 sg13g2_buf_4 scan_en_scan_buffer (.A(scan_en),
    .X(scan_enable));
 sg13g2_buf_1 input1 (.A(d_in),
    .X(d_buffered));
 sg13g2_and2_1 reset_gate (.A(d_buffered),
    .B(rst_n),
    .X(d0));
 sg13g2_sdfrbpq_1 f0 (.Q(q0),
    .CLK(clk),
    .D(d0),
    .RESET_B(reset_high),
    .SCD(scan_in[0]),
    .SCE(scan_enable));
 sg13g2_slgcp_1 clock_gate (.GATE(d_buffered),
    .CLK(clk),
    .SCE(scan_enable),
    .GCLK(clk_gated));
 sg13g2_sdfrbpq_1 f1 (.Q(q1),
    .CLK(clk_gated),
    .D(q0),
    .RESET_B(reset_high),
    .SCD(q0),
    .SCE(scan_enable));
 sg13g2_and2_1 scan_out_gate_0 (.A(q1),
    .B(test_mode),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 g0 (.Q(r0),
    .CLK(clk),
    .D(q1),
    .RESET_B(reset_high),
    .SCD(scan_in[1]),
    .SCE(scan_enable));
 sg13g2_and2_1 scan_out_gate_1 (.A(r0),
    .B(test_mode),
    .X(scan_out[1]));
 sg13g2_dfrbpq_1 plain (.Q(p0),
    .CLK(clk),
    .D(d_buffered),
    .RESET_B(reset_high));
 sg13g2_sdfrbpq_1 crossing (.Q(c0),
    .CLK(clk),
    .D(q0),
    .RESET_B(reset_high),
    .SCD(d_buffered),
    .SCE(scan_enable));
 RM_IHPSG13_2P_1024x32_c2_bm_bist u_sram (.A_CLK(clk),
    .A_MEN(reset_high),
    .A_WEN(reset_high),
    .A_REN(reset_high),
    .A_ADDR(sram_address),
    .A_DOUT(sram_data));
 assign sram_address[0] = d_buffered;
 assign q_out = r0;
endmodule
