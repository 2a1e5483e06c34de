// Top over tiny_block with a clock mux, a stagger step, a chain of its own and physical-only cells
module tiny_top (clk_pixel,
    clk_shift,
    rst_n,
    scan_en,
    test_mode,
    d_in,
    q_out,
    scan_in,
    scan_out);
 input clk_pixel;
 input clk_shift;
 input rst_n;
 input scan_en;
 input test_mode;
 input d_in;
 output q_out;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire reset_high;
 wire clk_top;
 wire clk_delayed;
 wire clk_block;
 wire block_q;
 wire t0_q;
 wire t1_q;

 sg13g2_tiehi tie_reset (.L_HI(reset_high));
 sg13g2_fill_2 FILLER_0_0 ();
 sg13g2_decap_4 FILLER_0_2 ();
 sg13g2_antennanp ANTENNA_1 (.A(t0_q));
 sg13g2_mux2_2 clock_mux (.A0(clk_pixel),
    .A1(clk_shift),
    .S(test_mode),
    .X(clk_top));
 sg13g2_dlygate4sd3_1 stagger (.A(clk_top),
    .X(clk_delayed));
 sg13g2_mux2_2 stagger_mux (.A0(clk_top),
    .A1(clk_delayed),
    .S(scan_en),
    .X(clk_block));
 tiny_block u_block (.clk(clk_block),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .d_in(d_in),
    .q_out(block_q),
    .scan_in({scan_in[1],
    scan_in[0]}),
    .scan_out({scan_out[1],
    scan_out[0]}));
 sg13g2_sdfrbpq_1 t0 (.Q(t0_q),
    .CLK(clk_top),
    .D(block_q),
    .RESET_B(reset_high),
    .SCD(scan_in[2]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 t1 (.Q(t1_q),
    .CLK(clk_top),
    .D(d_in),
    .RESET_B(reset_high),
    .SCD(t0_q),
    .SCE(scan_en));
 assign q_out = t1_q;
 assign scan_out[2] = t1_q;
endmodule
