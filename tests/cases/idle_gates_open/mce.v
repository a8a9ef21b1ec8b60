// Broken case of the idle-gate check, written by hand: two clock gates and two macros of the
// block's cell types, whose idle activity in idle.saif has a lane gate held open and a capture
// macro held in read, as a gate whose test enable is stuck high and a buffer whose host access is
// stuck on would give.
module mce (clk_core, en_a, en_b, ce_a, ce_b);
  input clk_core;
  input en_a;
  input en_b;
  input ce_a;
  input ce_b;
  wire gclk_a;
  wire gclk_b;
  ICGx1_ASAP7_75t_L \u_solver.g_lane_gate[0].u_lane_gate.u_icg  (.CLK(clk_core), .ENA(en_a), .SE(1'b0), .GCLK(gclk_a));
  ICGx1_ASAP7_75t_L \u_solver.u_centre_gate.u_icg  (.CLK(clk_core), .ENA(en_b), .SE(1'b0), .GCLK(gclk_b));
  fakeram_256x64 \u_capture.u_buffer.g_macro[0].u_code.u_ram  (.clk(gclk_b), .ce_in(ce_a));
  fakeram7_128x64 \u_solver.u_weights.u_weight_ram.u_ram  (.clk(gclk_b), .ce_in(ce_b));
endmodule
