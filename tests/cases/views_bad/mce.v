module mce (clk,
    d,
    q);
 input clk;
 input [1:0] d;

 wire q_next;

 DFFHQNx1_ASAP7_75t_R \q_reg$_DFF_P_  (.CLK(clk),
    .D(d[0]),
    .QN(q_next));
endmodule
