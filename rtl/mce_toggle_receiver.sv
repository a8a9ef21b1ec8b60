// Reset-aware receiver for a toggle that crosses from another clock domain.
module mce_toggle_receiver (
  input  logic clk,
  // verilator lint_off SYNCASYNCNET
  input  logic rst_n,  // synchronous here, asynchronous in the synchronizers
  // verilator lint_on SYNCASYNCNET
  input  logic toggle,          // raw, from the sending domain
  input  logic other_in_reset,  // raw, asserted asynchronously by the sending domain
  output logic armed,
  output logic change
);

  logic       toggle_seen;
  logic       other_reset_seen;
  logic       other_reset_before;
  logic       last_seen;
  logic [1:0] wait_count;
  logic       differs;

  // SYNCHRONIZERS
  mce_sync #(
    .RESET_VALUE (1'b0)
  ) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (toggle_seen)
  );

  // The flag resets to "in reset", so after our own reset nothing is acted on
  // until both synchronizers have refilled.
  mce_sync #(
    .RESET_VALUE (1'b1)
  ) u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (other_in_reset),
    .q     (other_reset_seen)
  );

  // QUALIFIED CHANGE
  // A change is acted on three cycles after it is seen, so that a toggle cleared
  // by the sender's reset is caught by the slower in-reset flag first.
  assign armed   = ~other_reset_seen & ~other_reset_before;
  assign differs = toggle_seen ^ last_seen;
  assign change  = armed & differs & (wait_count == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      other_reset_before <= 1'b1;
      last_seen          <= 1'b0;
      wait_count         <= 2'd0;
    end else begin
      other_reset_before <= other_reset_seen;
      if (!armed || change) begin
        last_seen <= toggle_seen;
      end
      if (!armed || !differs || change) begin
        wait_count <= 2'd0;
      end else begin
        wait_count <= wait_count + 2'd1;
      end
    end
  end

endmodule
