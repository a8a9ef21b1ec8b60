// Clock edges through each clock gate and enables of each SRAM macro while the bench holds the block idle.
package mce_idle_pkg;

  bit window_open = 1'b0;    // set by the bench over its idle window
  int gates = 0;             // clock gates watched
  int rams = 0;              // macros watched
  int gate_edges [string];   // gated clock rising edges, by clock gate
  int ram_enables [string];  // cycles with ce_in high, by macro

endpackage

module mce_gate_watch (
  input logic GCLK
);

  initial begin
    mce_idle_pkg::gates++;
  end

  always @(posedge GCLK) begin
    if (mce_idle_pkg::window_open) begin
      mce_idle_pkg::gate_edges[$sformatf("%m")]++;
    end
  end

endmodule

module mce_ram_watch (
  input logic clk,
  input logic ce_in
);

  initial begin
    mce_idle_pkg::rams++;
  end

  always @(posedge clk) begin
    if (mce_idle_pkg::window_open && ce_in) begin
      mce_idle_pkg::ram_enables[$sformatf("%m")]++;
    end
  end

endmodule
