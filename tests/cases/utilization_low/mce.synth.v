module mce (clk_core, code_valid, drive_data);
 input clk_core;
 input code_valid;
 output drive_data;

 wire a;
 wire b;

 INVx1_ASAP7_75t_R invert_0 (.A(code_valid), .Y(a));
 DFFHQNx1_ASAP7_75t_R state_q (.CLK(clk_core), .D(a), .QN(b));
 INVx1_ASAP7_75t_R invert_1 (.A(b), .Y(drive_data));
endmodule
