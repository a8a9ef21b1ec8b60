// Signed multiplier of four registered half-width products and a registered sum.
module mce_multiplier #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 32,
  parameter int DROP    = 8      // low product bits left off the output, at least one
) (
  input  logic                                   clk,
  input  logic signed [A_WIDTH-1:0]              a,       // from a register
  input  logic signed [B_WIDTH-1:0]              b,       // from a register
  output logic signed [A_WIDTH+B_WIDTH-DROP-1:0] product  // product >>> DROP
);

  localparam int P_WIDTH  = A_WIDTH + B_WIDTH;
  localparam int AH_WIDTH = A_WIDTH - 16;
  localparam int BH_WIDTH = B_WIDTH - 16;

  // OPERAND HALVES
  logic signed [AH_WIDTH-1:0] a_high;
  logic signed [BH_WIDTH-1:0] b_high;
  logic signed [16:0]         a_low;
  logic signed [16:0]         b_low;

  assign a_high = a[A_WIDTH-1:16];
  assign b_high = b[B_WIDTH-1:16];
  assign a_low  = {1'b0, a[15:0]};
  assign b_low  = {1'b0, b[15:0]};

  // PARTIAL PRODUCTS
  // Below bit 16 the sum is the low product alone and never carries, so its bits under DROP are not stored.
  localparam int LOW_DEAD = (DROP < 16) ? DROP : 16;

  logic        [31:0]                  low_low;
  logic signed [AH_WIDTH+BH_WIDTH-1:0] high_high_q;
  logic signed [AH_WIDTH+16:0]         high_low_q;
  logic signed [BH_WIDTH+16:0]         low_high_q;
  logic        [31:LOW_DEAD]           low_low_q;

  assign low_low = a[15:0] * b[15:0];

  always_ff @(posedge clk) begin
    high_high_q <= a_high * b_high;
    high_low_q  <= a_high * b_low;
    low_high_q  <= a_low * b_high;
    low_low_q   <= low_low[31:LOW_DEAD];
  end

  // ALIGNED TERMS
  logic signed [P_WIDTH-1:0] term_low;
  logic signed [P_WIDTH-1:0] term_cross_a;
  logic signed [P_WIDTH-1:0] term_cross_b;
  logic signed [P_WIDTH-1:0] term_high;

  assign term_low     = {{(P_WIDTH-32){1'b0}}, low_low_q, {LOW_DEAD{1'b0}}};
  assign term_cross_a = P_WIDTH'(high_low_q) <<< 16;
  assign term_cross_b = P_WIDTH'(low_high_q) <<< 16;
  assign term_high    = P_WIDTH'(high_high_q) <<< 32;

  // CARRY-SAVE REDUCTION
  // Two 3:2 rows leave one carry-propagate add in this stage.
  logic [P_WIDTH-1:0] sum_first;
  logic [P_WIDTH-1:0] carry_first;
  logic [P_WIDTH-1:0] sum_second;
  logic [P_WIDTH-1:0] carry_second;

  assign sum_first    = term_low ^ term_cross_a ^ term_cross_b;
  assign carry_first  = ((term_low & term_cross_a) | (term_low & term_cross_b) | (term_cross_a & term_cross_b)) << 1;
  assign sum_second   = sum_first ^ carry_first ^ term_high;
  assign carry_second = ((sum_first & carry_first) | (sum_first & term_high) | (carry_first & term_high)) << 1;

  // FINAL ADD
  // The dropped bits only pass their carry into the kept ones.
  localparam int H_WIDTH = P_WIDTH - DROP;

  logic               low_carry;
  logic [H_WIDTH-1:0] total_high;

  assign low_carry  = sum_second[DROP-1:0] > ~carry_second[DROP-1:0];
  assign total_high = sum_second[P_WIDTH-1:DROP] + carry_second[P_WIDTH-1:DROP] + H_WIDTH'(low_carry);

  always_ff @(posedge clk) begin
    product <= signed'(total_high);
  end

endmodule
