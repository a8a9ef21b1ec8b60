// Restoring division of 2^56 by a 40-bit divisor, one quotient bit a cycle.
module mce_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [39:0] divisor,   // above 2^27
  output logic [28:0] quotient,
  output logic        done
);

  logic [39:0] remainder_q;
  logic [39:0] divisor_q;
  logic [4:0]  count_q;
  logic        running_q;

  // QUOTIENT STEP
  // The dividend bits above 28 leave 2^27 as the first remainder, because the divisor exceeds it.
  logic [40:0] shifted;
  logic        fits;

  assign shifted = {remainder_q[39:0], 1'b0};
  assign fits    = shifted >= {1'b0, divisor_q};

  always_ff @(posedge clk) begin
    if (start) begin
      remainder_q <= 40'd1 << 27;
      divisor_q   <= divisor;
      quotient    <= '0;
    end else if (running_q) begin
      remainder_q <= fits ? 40'(shifted - {1'b0, divisor_q}) : shifted[39:0];
      quotient    <= {quotient[27:0], fits};
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      count_q   <= '0;
      done      <= 1'b0;
    end else begin
      done <= running_q && count_q == 5'd1;
      if (start) begin
        running_q <= 1'b1;
        count_q   <= 5'd29;
      end else if (running_q) begin
        count_q   <= count_q - 5'd1;
        running_q <= count_q != 5'd1;
      end
    end
  end

endmodule
