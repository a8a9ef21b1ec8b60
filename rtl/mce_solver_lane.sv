// One solver lane, holding the covariance rows i with i mod LANES = LANE_ID.
module mce_solver_lane #(
  parameter int LANES   = 8,
  parameter int LANE_ID = 0
) (
  input  logic               clk,                 // gated lane clock
  input  logic               rst_n,

  // STEP FROM THE CENTRE
  input  logic [1:0]         step_kind,
  input  logic [3:0]         step_slot,
  input  logic               step_last,           // last cycle of the column
  input  logic [3:0]         step_lane,           // column index mod LANES
  input  logic               step_pass_first,
  input  logic               step_final_column,
  input  logic               step_fresh,          // P = delta I, no column words yet
  input  logic               step_read_bank,
  input  logic               step_x,
  input  logic               step_observed,
  input  logic [2:0]         step_shift,          // m - 8
  input  logic signed [31:0] step_k,              // k of the column, or delta on a load

  // G REQUEST FOR THE K PIPELINE
  input  logic [3:0]         g_request_slot,      // held between requests

  // FINISHED COLUMN SUM
  input  logic               column_valid,
  input  logic [3:0]         column_owner,
  input  logic [3:0]         column_slot,
  input  logic signed [39:0] column_sum,          // load steps carry x bits here

  // TO THE CENTRE
  output logic signed [31:0] column_term,
  output logic               diagonal_bounded,    // new diagonal entry at most delta
  output logic signed [31:0] g_value
);

  localparam logic [1:0] KIND_NONE   = 2'd0;
  localparam logic [1:0] KIND_ENTRY  = 2'd1;
  localparam logic [1:0] KIND_GATHER = 2'd2;
  localparam logic [1:0] KIND_LOAD   = 2'd3;

  localparam int         ROWS        = (70 - LANE_ID) / LANES + 1;
  localparam logic [3:0] LANE        = 4'(LANE_ID);
  localparam logic [7:0] COLUMN_BASE = 8'd240;   // above the 228 entry words of the largest lane

  function automatic logic signed [31:0] saturate(input logic signed [39:0] value);
    if (value[39:31] == '0 || value[39:31] == '1) begin
      return value[31:0];
    end
    return value[39] ? 32'sh8000_0000 : 32'sh7fff_ffff;
  endfunction

  // LANE INPUT REGISTERS
  logic [1:0]         kind_0;
  logic [3:0]         slot_0;
  logic               last_0;
  logic [3:0]         lane_0;
  logic               pass_first_0;
  logic               final_column_0;
  logic               fresh_0;
  logic               read_bank_0;
  logic               x_0;
  logic               observed_0;
  logic [2:0]         shift_0;
  logic signed [31:0] k_0;
  logic [3:0]         g_request_slot_0;
  logic               column_valid_0;
  logic [3:0]         column_owner_0;
  logic [3:0]         column_slot_0;
  logic signed [39:0] column_sum_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_0         <= KIND_NONE;
      column_valid_0 <= 1'b0;
    end else begin
      kind_0         <= step_kind;
      column_valid_0 <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_0           <= step_slot;
    last_0           <= step_last;
    lane_0           <= step_lane;
    pass_first_0     <= step_pass_first;
    final_column_0   <= step_final_column;
    fresh_0          <= step_fresh;
    read_bank_0      <= step_read_bank;
    x_0              <= step_x;
    observed_0       <= step_observed;
    shift_0          <= step_shift;
    k_0              <= step_k;
    g_request_slot_0 <= g_request_slot;
    column_owner_0   <= column_owner;
    column_slot_0    <= column_slot;
    column_sum_0     <= column_sum;
  end

  // ROW STATE
  logic signed [31:0] g_q            [ROWS];
  logic signed [39:0] row_sum_q      [ROWS];
  logic [ROWS-1:0]    x_row_q;
  logic [ROWS-1:0]    observed_row_q;
  logic        [30:0] delta_q;
  logic        [8:0]  entry_count_q;
  logic               write_bank_q;

  // STAGE 0: STEP DECODE
  logic               is_entry;
  logic               is_gather;
  logic               is_load;
  logic               row_exists;
  logic               active;
  logic               diagonal;
  logic               x_step;
  logic               observed_step;
  logic signed [31:0] g_selected;
  logic               x_row_selected;
  logic               observed_row_selected;
  logic [8:0]         entry_index;
  logic               read_entry;
  logic               read_gather;
  logic               read_request;
  logic [7:0]         read_address;

  assign is_entry      = kind_0 == KIND_ENTRY;
  assign is_gather     = kind_0 == KIND_GATHER;
  assign is_load       = kind_0 == KIND_LOAD;
  assign row_exists    = 32'(slot_0) < ROWS;
  assign active        = is_entry && (!last_0 || int'(lane_0) >= LANE_ID);
  assign diagonal      = (is_entry && last_0 && lane_0 == LANE) || (is_load && row_exists);
  assign x_step        = is_load ? column_sum_0[LANE_ID] : x_0;
  assign observed_step = is_entry && observed_0;

  always_comb begin
    g_selected            = '0;
    x_row_selected        = 1'b0;
    observed_row_selected = 1'b0;
    for (int row = 0; row < ROWS; row++) begin
      if (32'(slot_0) == row) begin
        g_selected            = g_q[row];
        x_row_selected        = x_row_q[row];
        observed_row_selected = observed_row_q[row];
      end
    end
  end

  assign entry_index  = pass_first_0 ? 9'd0 : entry_count_q;
  assign read_entry   = active && !fresh_0 && !entry_index[0];
  assign read_gather  = is_gather && row_exists && !fresh_0;
  assign read_request = read_entry || read_gather;
  assign read_address = read_gather ? COLUMN_BASE + 8'(slot_0) : entry_index[8:1];

  always_ff @(posedge clk) begin
    if (is_entry) begin
      entry_count_q <= entry_index + 9'(active);
      write_bank_q  <= !read_bank_0;
    end
    if (is_load) begin
      delta_q <= k_0[30:0];
    end
    for (int row = 0; row < ROWS; row++) begin
      if (diagonal && 32'(slot_0) == row) begin
        x_row_q[row]        <= x_step;
        observed_row_q[row] <= observed_step;
      end
    end
  end

  // G FOR THE K PIPELINE
  // The request fields hold between requests, so this register only changes when asked or after a gather.
  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (32'(g_request_slot_0) == row) begin
        g_value <= g_q[row];
      end
    end
  end

  // STAGE 1
  logic               valid_1;
  logic [1:0]         kind_1;
  logic [3:0]         slot_1;
  logic               diagonal_1;
  logic               x_step_1;
  logic               x_column_1;
  logic               observed_1;
  logic               half_1;
  logic               fresh_1;
  logic               pass_first_1;
  logic               final_1;
  logic               read_1;
  logic               read_bank_1;
  logic signed [31:0] multiplier_a;
  logic signed [31:0] multiplier_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      read_1  <= 1'b0;
    end else begin
      valid_1 <= active || ((is_gather || is_load) && row_exists);
      read_1  <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    kind_1       <= kind_0;
    slot_1       <= slot_0;
    diagonal_1   <= diagonal;
    x_step_1     <= x_step;
    x_column_1   <= diagonal ? x_step : x_row_selected;
    observed_1   <= observed_step && (diagonal || observed_row_selected);
    half_1       <= entry_index[0];
    fresh_1      <= fresh_0;
    pass_first_1 <= pass_first_0;
    final_1      <= final_column_0 && 32'(slot_0) == ROWS - 1;
    read_bank_1  <= read_bank_0;
    multiplier_a <= g_selected;
    multiplier_b <= k_0;
  end

  // MULTIPLIER, STAGES 1 AND 2
  logic signed [35:0] product;   // (g k) >>> 28

  mce_multiplier #(
    .A_WIDTH (32),
    .B_WIDTH (32),
    .DROP    (28)
  ) u_multiplier (
    .clk     (clk),
    .a       (multiplier_a),
    .b       (multiplier_b),
    .product (product)
  );

  // STAGE 2: READ DATA
  logic               valid_2;
  logic               read_2;
  logic               read_bank_2;
  logic [1:0]         kind_2;
  logic [3:0]         slot_2;
  logic               diagonal_2;
  logic               x_step_2;
  logic               x_column_2;
  logic               observed_2;
  logic               half_2;
  logic               fresh_2;
  logic               pass_first_2;
  logic               final_2;
  logic [63:0]        rdata_a;
  logic [63:0]        rdata_b;
  logic [63:0]        read_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      read_2  <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      read_2  <= read_1;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_2  <= read_bank_1;
    kind_2       <= kind_1;
    slot_2       <= slot_1;
    diagonal_2   <= diagonal_1;
    x_step_2     <= x_step_1;
    x_column_2   <= x_column_1;
    observed_2   <= observed_1;
    half_2       <= half_1;
    fresh_2      <= fresh_1;
    pass_first_2 <= pass_first_1;
    final_2      <= final_1;
  end

  // The word is held for the odd entry, which may come cycles after the even one.
  always_ff @(posedge clk) begin
    if (read_2) begin
      read_word_q <= read_bank_2 ? rdata_b : rdata_a;
    end
  end

  // STAGE 3: SUBTRACT G K
  logic               valid_3;
  logic [1:0]         kind_3;
  logic [3:0]         slot_3;
  logic               diagonal_3;
  logic               x_step_3;
  logic               x_column_3;
  logic               observed_3;
  logic               half_3;
  logic               fresh_3;
  logic               pass_first_3;
  logic               final_3;
  logic signed [31:0] stored_entry;
  logic signed [39:0] base;
  logic signed [39:0] subtrahend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    kind_3       <= kind_2;
    slot_3       <= slot_2;
    diagonal_3   <= diagonal_2;
    x_step_3     <= x_step_2;
    x_column_3   <= x_column_2;
    observed_3   <= observed_2;
    half_3       <= half_2;
    fresh_3      <= fresh_2;
    pass_first_3 <= pass_first_2;
    final_3      <= final_2;
  end

  always_comb begin
    if (fresh_3) begin
      stored_entry = diagonal_3 ? signed'({1'b0, delta_q}) : '0;
    end else begin
      stored_entry = half_3 ? read_word_q[63:32] : read_word_q[31:0];
    end
  end

  always_comb begin
    base       = 40'(stored_entry);
    subtrahend = 40'(product);
    if (kind_3 == KIND_GATHER) begin
      base       = fresh_3 ? '0 : read_word_q[39:0];
      subtrahend = '0;
    end else if (kind_3 == KIND_LOAD) begin
      base       = {9'd0, delta_q};
      subtrahend = '0;
    end
  end

  // STAGE 4: FORGETTING SCALE AND SATURATION
  logic               valid_4;
  logic [1:0]         kind_4;
  logic [3:0]         slot_4;
  logic               diagonal_4;
  logic               x_step_4;
  logic               x_column_4;
  logic               observed_4;
  logic               pass_first_4;
  logic               final_4;
  logic signed [39:0] difference_q;
  logic signed [39:0] scaled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    kind_4       <= kind_3;
    slot_4       <= slot_3;
    diagonal_4   <= diagonal_3;
    x_step_4     <= x_step_3;
    x_column_4   <= x_column_3;
    observed_4   <= observed_3;
    pass_first_4 <= pass_first_3;
    final_4      <= final_3;
    difference_q <= base - subtrahend;
  end

  // m comes from the input register, since it stays fixed through a solve.
  assign scaled = observed_4 ? difference_q + (difference_q >>> (4'd8 + 4'(shift_0))) : difference_q;

  // STAGE 5: ROW SUMS, COLUMN TERMS, GATHER
  logic               valid_5;
  logic [1:0]         kind_5;
  logic [3:0]         slot_5;
  logic               diagonal_5;
  logic               x_step_5;
  logic               x_column_5;
  logic               pass_first_5;
  logic               final_5;
  logic signed [39:0] value_q;
  logic               entry_5;
  logic               gather_5;
  logic signed [39:0] row_sum_selected;
  logic signed [39:0] row_total;
  logic signed [31:0] g_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    kind_5       <= kind_4;
    slot_5       <= slot_4;
    diagonal_5   <= diagonal_4;
    x_step_5     <= x_step_4;
    x_column_5   <= x_column_4;
    pass_first_5 <= pass_first_4;
    final_5      <= final_4;
    value_q      <= kind_4 == KIND_ENTRY ? 40'(saturate(scaled)) : difference_q;
  end

  assign entry_5  = valid_5 && kind_5 == KIND_ENTRY;
  assign gather_5 = valid_5 && kind_5 == KIND_GATHER;

  always_comb begin
    row_sum_selected = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (32'(slot_5) == row) begin
        row_sum_selected = row_sum_q[row];
      end
    end
  end

  // The diagonal entry is the first of its row in the pass and restarts the sum.
  assign row_total = (diagonal_5 ? 40'sd0 : row_sum_selected) + ((gather_5 || x_step_5) ? value_q : 40'sd0);
  assign g_new     = saturate(row_total);

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (valid_5 && 32'(slot_5) == row) begin
        if (gather_5) begin
          g_q[row] <= g_new;
        end else begin
          row_sum_q[row] <= row_total;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_term <= '0;
    end else if (entry_5 && !diagonal_5 && x_column_5) begin
      column_term <= value_q[31:0];
    end else if (gather_5 && x_column_5) begin
      column_term <= g_new;
    end else begin
      column_term <= '0;
    end
  end

  // The flag comes back beside the column term of the same step.
  always_ff @(posedge clk) begin
    diagonal_bounded <= (value_q <= signed'({9'd0, delta_q}));
  end

  // ENTRY AND COLUMN WORD WRITES
  logic               entry_write;
  logic               column_write;
  logic               pending_valid_q;
  logic [3:0]         pending_slot_q;
  logic signed [39:0] pending_sum_q;
  logic [31:0]        low_entry_q;
  logic [63:0]        write_data;
  logic [7:0]         write_address;

  // Entries reach this stage in the order they were counted at stage 0.
  logic [8:0] write_index;
  logic [8:0] write_count_q;
  logic       half_5;
  logic [7:0] word_5;

  assign write_index = pass_first_5 ? 9'd0 : write_count_q;
  assign half_5      = write_index[0];
  assign word_5      = write_index[8:1];

  always_ff @(posedge clk) begin
    if (pass_first_5 || entry_5) begin
      write_count_q <= write_index + 9'(entry_5);
    end
  end

  assign entry_write  = entry_5 && (half_5 || final_5);
  assign column_write = pending_valid_q && !entry_write;

  always_ff @(posedge clk) begin
    if (entry_5 && !half_5) begin
      low_entry_q <= value_q[31:0];
    end
  end

  // A column word waits here while an entry word takes the port, which is never two cycles running.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
    end else begin
      pending_valid_q <= (column_valid_0 && column_owner_0 == LANE) || (pending_valid_q && entry_write);
    end
  end

  always_ff @(posedge clk) begin
    if (column_valid_0 && column_owner_0 == LANE) begin
      pending_slot_q <= column_slot_0;
      pending_sum_q  <= column_sum_0;
    end
  end

  always_comb begin
    if (entry_write) begin
      write_data    = half_5 ? {value_q[31:0], low_entry_q} : {32'd0, value_q[31:0]};
      write_address = word_5;
    end else begin
      write_data    = {24'd0, pending_sum_q};
      write_address = COLUMN_BASE + 8'(pending_slot_q);
    end
  end

  // MACRO INTERFACE REGISTERS
  logic        write_request;
  logic        ce_a_q;
  logic        we_a_q;
  logic [7:0]  addr_a_q;
  logic        ce_b_q;
  logic        we_b_q;
  logic [7:0]  addr_b_q;
  logic [63:0] wdata_q;

  assign write_request = entry_write || column_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_a_q <= 1'b0;
      we_a_q <= 1'b0;
      ce_b_q <= 1'b0;
      we_b_q <= 1'b0;
    end else begin
      ce_a_q <= (read_request && !read_bank_0) || (write_request && !write_bank_q);
      we_a_q <= write_request && !write_bank_q;
      ce_b_q <= (read_request && read_bank_0) || (write_request && write_bank_q);
      we_b_q <= write_request && write_bank_q;
    end
  end

  always_ff @(posedge clk) begin
    addr_a_q <= (write_request && !write_bank_q) ? write_address : read_address;
    addr_b_q <= (write_request && write_bank_q) ? write_address : read_address;
    wdata_q  <= write_data;
  end

  // PING-PONG MACROS
  mce_sram_256x64 u_bank_a (
    .clk   (clk),
    .ce    (ce_a_q),
    .we    (we_a_q),
    .addr  (addr_a_q),
    .wdata (wdata_q),
    .rdata (rdata_a)
  );

  mce_sram_256x64 u_bank_b (
    .clk   (clk),
    .ce    (ce_b_q),
    .we    (we_b_q),
    .addr  (addr_b_q),
    .wdata (wdata_q),
    .rdata (rdata_b)
  );

endmodule
