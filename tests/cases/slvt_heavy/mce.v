module mce (clk_core, code_valid, drive_data);
 input clk_core;
 input code_valid;
 output [1:0] drive_data;

 wire a;
 wire b;
 wire c;
 wire d;
 wire e;
 wire f;
 wire g;
 wire h;

 INVx1_ASAP7_75t_SL i0 (.A(code_valid), .Y(a));
 INVx1_ASAP7_75t_SL i1 (.A(a), .Y(b));
 NAND2xp5_ASAP7_75t_SL i2 (.A(a), .B(b), .Y(c));
 BUFx2_ASAP7_75t_SL i3 (.A(c), .Y(d));
 INVx1_ASAP7_75t_L i4 (.A(d), .Y(e));
 AND2x2_ASAP7_75t_L i5 (.A(d), .B(e), .Y(f));
 OR2x2_ASAP7_75t_L i6 (.A(e), .B(f), .Y(g));
 DFFHQNx1_ASAP7_75t_R i7 (.CLK(clk_core), .D(g), .QN(h));
 BUFx2_ASAP7_75t_R i8 (.A(h), .Y(drive_data[0]));
 TIELOx1_ASAP7_75t_R i9 (.L(drive_data[1]));
 TAPCELL_ASAP7_75t_R tap0 ();
 FILLER_ASAP7_75t_R fill0 ();
 fakeram_256x64 ram ();
endmodule
