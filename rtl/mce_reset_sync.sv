// Reset synchronizer: asynchronous assertion, release after two clock edges.
module mce_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] sync_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // Scan shift holds the domain out of reset, so that chains shift through every flop.
  assign rst_out_n = sync_q[1] | test_mode;

endmodule
