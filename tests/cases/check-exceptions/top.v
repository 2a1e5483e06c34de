// Top with one lane on a delayed shift clock, a chain of its own and flops on both sides of the lane
module case_top (clk_shift,
    test_mode,
    scan_en,
    rst_n,
    d_in,
    q_out,
    scan_in,
    scan_out);
 input clk_shift;
 input test_mode;
 input scan_en;
 input rst_n;
 input d_in;
 output q_out;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire reset_high;
 wire clk_delayed;
 wire clk_lane;
 wire lane_q;
 wire t0_q;
 wire t1_q;

 sg13g2_tiehi tie_reset (.L_HI(reset_high));
 sg13g2_dlygate4sd3_1 stagger (.A(clk_shift),
    .X(clk_delayed));
 sg13g2_mux2_2 u_clock_mux_lane0 (.A0(clk_shift),
    .A1(clk_delayed),
    .S(scan_en),
    .X(clk_lane));
 case_lane u_lane0 (.clk(clk_lane),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .d_in(t0_q),
    .q_out(lane_q),
    .scan_in({scan_in[1],
    scan_in[0]}),
    .scan_out({scan_out[1],
    scan_out[0]}));
 sg13g2_sdfrbpq_1 t0 (.Q(t0_q),
    .CLK(clk_shift),
    .D(d_in),
    .RESET_B(reset_high),
    .SCD(scan_in[2]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 t1 (.Q(t1_q),
    .CLK(clk_shift),
    .D(lane_q),
    .RESET_B(reset_high),
    .SCD(t0_q),
    .SCE(scan_en));
 sg13g2_and2_1 scan_out_gate_2 (.A(t1_q),
    .B(test_mode),
    .X(scan_out[2]));
 assign q_out = t1_q;
endmodule
