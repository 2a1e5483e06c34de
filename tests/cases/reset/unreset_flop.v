// tiny_control with the sticky valid flop left without reset
module tiny_control (clk,
    rst_n,
    req,
    ready,
    valid,
    data);
 input clk;
 input rst_n;
 input req;
 output ready;
 output valid;
 output [3:0] data;

 wire high;
 wire stage0;
 wire rst_sync;
 wire take;
 wire valid_next;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_dfrbpq_1 \sync_stage[0]$_DFF_PN0_  (.Q(stage0),
    .CLK(clk),
    .D(high),
    .RESET_B(rst_n));
 sg13g2_dfrbpq_1 \sync_stage[1]$_DFF_PN0_  (.Q(rst_sync),
    .CLK(clk),
    .D(stage0),
    .RESET_B(rst_n));
 sg13g2_dfrbpq_1 \ready$_DFF_PN0_  (.Q(ready),
    .CLK(clk),
    .D(high),
    .RESET_B(rst_sync));
 sg13g2_and2_1 gate_take (.A(req),
    .B(ready),
    .X(take));
 sg13g2_or2_1 gate_valid (.A(valid),
    .B(take),
    .X(valid_next));
 sg13g2_dfrbpq_1 \valid$_DFF_P_  (.Q(valid),
    .CLK(clk),
    .D(valid_next),
    .RESET_B(high));
 sg13g2_dfrbpq_1 \data[0]$_DFF_P_  (.Q(data[0]),
    .CLK(clk),
    .D(data[0]),
    .RESET_B(high));
 sg13g2_dfrbpq_1 \data[1]$_DFF_P_  (.Q(data[1]),
    .CLK(clk),
    .D(data[1]),
    .RESET_B(high));
 sg13g2_dfrbpq_1 \data[2]$_DFF_P_  (.Q(data[2]),
    .CLK(clk),
    .D(data[2]),
    .RESET_B(high));
 sg13g2_dfrbpq_1 \data[3]$_DFF_P_  (.Q(data[3]),
    .CLK(clk),
    .D(data[3]),
    .RESET_B(high));
endmodule
