module mce (clk_core, data_in, data_out);
  input clk_core;
  input [7:0] data_in;
  output [7:0] data_out;

  wire clock_root;
  wire clock_leaf_0;
  wire clock_leaf_1;
  wire sum_0;
  wire sum_1;
  wire sum_2;
  wire sum_3;
  wire sum_4;
  wire sum_5;
  wire sum_6;
  wire sum_7;

  BUFx4_ASAP7_75t_R clock_root_buffer (.A(clk_core), .Y(clock_root));
  BUFx4_ASAP7_75t_R clock_leaf_buffer_0 (.A(clock_root), .Y(clock_leaf_0));
  BUFx4_ASAP7_75t_R clock_leaf_buffer_1 (.A(clock_root), .Y(clock_leaf_1));
  XOR2xp5_ASAP7_75t_R sum_gate_0 (.A(data_in[0]), .B(data_out[0]), .Y(sum_0));
  DFFHQNx1_ASAP7_75t_R sum_flop_0 (.CLK(clock_leaf_0), .D(sum_0), .QN(data_out[0]));
  XOR2xp5_ASAP7_75t_R sum_gate_1 (.A(data_in[1]), .B(data_out[1]), .Y(sum_1));
  DFFHQNx1_ASAP7_75t_R sum_flop_1 (.CLK(clock_leaf_0), .D(sum_1), .QN(data_out[1]));
  XOR2xp5_ASAP7_75t_R sum_gate_2 (.A(data_in[2]), .B(data_out[2]), .Y(sum_2));
  DFFHQNx1_ASAP7_75t_R sum_flop_2 (.CLK(clock_leaf_0), .D(sum_2), .QN(data_out[2]));
  XOR2xp5_ASAP7_75t_R sum_gate_3 (.A(data_in[3]), .B(data_out[3]), .Y(sum_3));
  DFFHQNx1_ASAP7_75t_R sum_flop_3 (.CLK(clock_leaf_0), .D(sum_3), .QN(data_out[3]));
  XOR2xp5_ASAP7_75t_R sum_gate_4 (.A(data_in[4]), .B(data_out[4]), .Y(sum_4));
  DFFHQNx1_ASAP7_75t_R sum_flop_4 (.CLK(clock_leaf_1), .D(sum_4), .QN(data_out[4]));
  XOR2xp5_ASAP7_75t_R sum_gate_5 (.A(data_in[5]), .B(data_out[5]), .Y(sum_5));
  DFFHQNx1_ASAP7_75t_R sum_flop_5 (.CLK(clock_leaf_1), .D(sum_5), .QN(data_out[5]));
  XOR2xp5_ASAP7_75t_R sum_gate_6 (.A(data_in[6]), .B(data_out[6]), .Y(sum_6));
  DFFHQNx1_ASAP7_75t_R sum_flop_6 (.CLK(clock_leaf_1), .D(sum_6), .QN(data_out[6]));
  XOR2xp5_ASAP7_75t_R sum_gate_7 (.A(data_in[7]), .B(data_out[7]), .Y(sum_7));
  DFFHQNx1_ASAP7_75t_R sum_flop_7 (.CLK(clock_leaf_1), .D(sum_7), .QN(data_out[7]));

endmodule
