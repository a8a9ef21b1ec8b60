// RLS solver of the calibration engine, with its lanes, centre and weight update.
module mce_solver #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CONTROL AND SETTINGS
  input  logic        start,
  input  logic        pause,
  input  logic [23:0] gain,
  input  logic [31:0] offset,
  input  logic [3:0]  forget_m,
  input  logic [30:0] delta,
  input  logic [5:0]  level_min,
  input  logic [5:0]  level_max,

  // STATUS
  output logic        busy,
  output logic        done,
  output logic [11:0] updates,
  output logic [31:0] cycles,
  output logic [70:0] observed,

  // CAPTURE BUFFER
  output logic        pair_read,
  output logic [8:0]  pair_word,
  input  logic [63:0] pair_code_word,
  input  logic [63:0] pair_sample_word,

  // RE-DECODE PORT
  output logic [5:0]  redecode_level,
  input  logic [70:0] redecode_x,

  // WEIGHT MACRO
  input  logic        select_wmem_ce,
  input  logic        select_wmem_we,
  input  logic [6:0]  select_wmem_addr,
  input  logic [63:0] select_wmem_wdata,
  input  logic        host_wmem_ce,
  input  logic        host_wmem_we,
  input  logic [6:0]  host_wmem_addr,
  input  logic [63:0] host_wmem_wdata,
  output logic [63:0] wmem_rdata
);

  localparam int         ROWS         = (71 + LANES - 1) / LANES;
  localparam logic [3:0] LAST_SLOT    = 4'(ROWS - 1);
  localparam logic [3:0] LAST_LANE    = 4'(LANES - 1);
  localparam logic [3:0] DRAIN_CYCLES = 4'd10;   // last pass step to first gather step
  localparam logic [3:0] LANE_FLUSH   = 4'd10;   // lane clock cycles after the last broadcast

  localparam logic [1:0] KIND_NONE    = 2'd0;
  localparam logic [1:0] KIND_ENTRY   = 2'd1;
  localparam logic [1:0] KIND_GATHER  = 2'd2;
  localparam logic [1:0] KIND_LOAD    = 2'd3;

  function automatic logic signed [31:0] saturate(input logic signed [63:0] value);
    if (value[63:31] == '0 || value[63:31] == '1) begin
      return value[31:0];
    end
    return value[63] ? 32'sh8000_0000 : 32'sh7fff_ffff;
  endfunction

  // START
  // A start while busy is ignored, so that a stray pulse cannot restart the fetch or the counters mid-solve.
  logic busy_q;
  logic solve_start;

  assign solve_start = start && !busy_q;

  // CLOCK GATES
  logic centre_clk;
  logic centre_enable;
  logic hold;
  logic lane_enable;
  logic lane_clk [LANES];
  logic broadcast_load;
  logic [3:0] lane_timer_q;

  assign centre_enable = !rst_n || solve_start || (busy_q && !hold);
  assign lane_enable   = !rst_n || broadcast_load || lane_timer_q != 4'd0;

  mce_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (centre_enable),
    .test_enable (scan_en),
    .gated_clk   (centre_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    mce_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );
  end

  // STATUS ON THE FREE-RUNNING CLOCK
  // The cycle count goes on through a pause, since it measures the solve from start to end.
  logic finish;
  logic update_begin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q  <= 1'b0;
      done    <= 1'b0;
      updates <= '0;
      cycles  <= '0;
    end else begin
      done <= finish;
      if (solve_start) begin
        busy_q  <= 1'b1;
        updates <= '0;
        cycles  <= '0;
      end else if (busy_q) begin
        cycles <= cycles + 32'd1;
        if (finish) begin
          busy_q <= 1'b0;
        end
        if (update_begin) begin
          updates <= updates + 12'd1;
        end
      end
    end
  end

  assign busy = busy_q;

  // SETTINGS SNAPSHOT
  logic [23:0]        gain_q;
  logic signed [31:0] offset_q;
  logic [2:0]         shift_q;          // m - 8
  logic [30:0]        delta_q;
  logic [5:0]         level_min_q;
  logic [5:0]         level_max_q;
  logic [39:0]        lambda;

  always_ff @(posedge centre_clk) begin
    if (solve_start) begin
      gain_q      <= gain;
      offset_q    <= offset;
      shift_q     <= forget_m[3] ? forget_m[2:0] : 3'd0;
      delta_q     <= delta;
      level_min_q <= level_min;
      level_max_q <= level_max;
    end
  end

  // lambda = floor(2^(28+m) / (2^m + 1))
  always_comb begin
    case (shift_q)
      3'd0:    lambda = 40'h000ff00ff0;
      3'd1:    lambda = 40'h000ff803fe;
      3'd2:    lambda = 40'h000ffc00ff;
      3'd3:    lambda = 40'h000ffe003f;
      3'd4:    lambda = 40'h000fff000f;
      3'd5:    lambda = 40'h000fff8003;
      3'd6:    lambda = 40'h000fffc000;
      default: lambda = 40'h000fffe000;
    endcase
  end

  // SEQUENCER
  localparam logic [3:0] STATE_IDLE        = 4'd0;
  localparam logic [3:0] STATE_OBSERVE     = 4'd1;
  localparam logic [3:0] STATE_FIRST_TAKE  = 4'd2;
  localparam logic [3:0] STATE_SEED        = 4'd3;
  localparam logic [3:0] STATE_LOAD        = 4'd4;
  localparam logic [3:0] STATE_DRAIN       = 4'd5;
  localparam logic [3:0] STATE_GATHER      = 4'd6;
  localparam logic [3:0] STATE_ALPHA       = 4'd7;
  localparam logic [3:0] STATE_RECIPROCAL  = 4'd8;
  localparam logic [3:0] STATE_BOUNDARY    = 4'd9;
  localparam logic [3:0] STATE_PASS        = 4'd10;
  localparam logic [3:0] STATE_PASS_DRAIN  = 4'd11;
  localparam logic [3:0] STATE_CLEAR       = 4'd12;
  localparam logic [3:0] STATE_FINISH      = 4'd13;

  logic [3:0] state_q;
  logic [3:0] drain_q;
  logic       fresh_q;            // before the end of the first pass
  logic       bank_q;             // read bank of the next pass
  logic       last_update_q;
  logic       rmw_done_q;

  // Walk of the current stream
  logic [1:0] walk_kind_q;
  logic [6:0] walk_column_q;
  logic [3:0] walk_slot_q;
  logic [3:0] walk_lane_q;        // column mod LANES
  logic [3:0] walk_div_q;         // column div LANES
  logic       walk_last;
  logic       walk_end;
  logic       walk_start;
  logic [1:0] walk_start_kind;

  assign walk_last = walk_kind_q != KIND_ENTRY || walk_slot_q == walk_div_q;
  assign walk_end  = walk_kind_q == KIND_ENTRY ? (walk_column_q == 7'd70 && walk_last)
                                               : (walk_kind_q != KIND_NONE && walk_slot_q == LAST_SLOT);

  always_ff @(posedge centre_clk) begin
    if (!rst_n) begin
      walk_kind_q <= KIND_NONE;
    end else if (walk_start) begin
      walk_kind_q <= walk_start_kind;
    end else if (walk_end) begin
      walk_kind_q <= KIND_NONE;
    end
  end

  always_ff @(posedge centre_clk) begin
    if (walk_start) begin
      walk_column_q <= '0;
      walk_slot_q   <= '0;
      walk_lane_q   <= '0;
      walk_div_q    <= '0;
    end else if (walk_kind_q == KIND_ENTRY && walk_last) begin
      walk_column_q <= walk_column_q + 7'd1;
      walk_slot_q   <= '0;
      walk_lane_q   <= walk_lane_q == LAST_LANE ? 4'd0 : walk_lane_q + 4'd1;
      walk_div_q    <= walk_div_q + 4'(walk_lane_q == LAST_LANE);
    end else if (walk_kind_q != KIND_NONE) begin
      walk_slot_q   <= walk_slot_q + 4'd1;
    end
  end

  // PAIR HAND-OVER
  // x_next is free once the last step of a stream has looked it up, and d_next once e has used it.
  logic x_free_q;
  logic d_free_q;
  logic x_wait_q;
  logic d_wait_q;
  logic take;
  logic take_ready;
  logic observed_ready;
  logic pair_found;
  logic pair_end;
  logic take_done;
  logic next_valid;
  logic sample_done;
  logic update_done;
  logic x_lookup_end;

  assign take       = x_free_q && d_free_q && !x_wait_q && !d_wait_q && observed_ready && (pair_found || pair_end)
                      && state_q != STATE_IDLE;
  assign take_ready = !x_free_q && !d_free_q && !x_wait_q && !d_wait_q;

  always_ff @(posedge centre_clk) begin
    if (!rst_n) begin
      x_free_q <= 1'b0;
      d_free_q <= 1'b0;
      x_wait_q <= 1'b0;
      d_wait_q <= 1'b0;
    end else if (solve_start) begin
      x_free_q <= 1'b1;
      d_free_q <= 1'b1;
      x_wait_q <= 1'b0;
      d_wait_q <= 1'b0;
    end else begin
      if (take) begin
        x_free_q <= 1'b0;
        d_free_q <= 1'b0;
      end else begin
        x_free_q <= x_free_q || x_lookup_end;
        d_free_q <= d_free_q || update_done;
      end
      x_wait_q <= take || (x_wait_q && !take_done);
      d_wait_q <= (take && pair_found) || (d_wait_q && !sample_done);
    end
  end

  // STATE MACHINE
  logic alpha_ready;
  logic reciprocal_start;
  logic reciprocal_done;
  logic update_start;
  logic update_clear;
  logic error_seed;
  logic pair_settled;

  assign pair_settled = pair_found || pair_end;
  assign hold         = state_q == STATE_BOUNDARY && pause && take_ready && pair_settled && lane_timer_q == 4'd0;

  always_comb begin
    walk_start       = 1'b0;
    walk_start_kind  = KIND_NONE;
    update_start     = 1'b0;
    update_clear     = 1'b0;
    update_begin     = 1'b0;
    error_seed       = 1'b0;
    reciprocal_start = 1'b0;
    finish           = 1'b0;
    case (state_q)
      STATE_SEED: begin
        error_seed      = 1'b1;
        walk_start      = 1'b1;
        walk_start_kind = KIND_LOAD;
      end
      STATE_DRAIN: begin
        walk_start      = drain_q == 4'd0;
        walk_start_kind = KIND_GATHER;
      end
      STATE_ALPHA: begin
        reciprocal_start = alpha_ready;
      end
      STATE_BOUNDARY: begin
        walk_start      = take_ready && !pause;
        walk_start_kind = KIND_ENTRY;
        update_start    = walk_start;
        update_begin    = walk_start;
      end
      STATE_PASS_DRAIN: begin
        walk_start      = !last_update_q && drain_q == 4'd0;
        walk_start_kind = KIND_GATHER;
      end
      STATE_FIRST_TAKE: begin
        update_start = take_ready && !next_valid;
        update_clear = update_start;
      end
      STATE_FINISH: begin
        finish = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge centre_clk) begin
    if (!rst_n) begin
      state_q       <= STATE_IDLE;
      drain_q       <= '0;
      fresh_q       <= 1'b0;
      bank_q        <= 1'b0;
      last_update_q <= 1'b0;
      rmw_done_q    <= 1'b0;
    end else begin
      drain_q    <= drain_q == 4'd0 ? 4'd0 : drain_q - 4'd1;
      rmw_done_q <= !update_start && (rmw_done_q || update_done);
      case (state_q)
        STATE_IDLE: begin
          if (solve_start) begin
            fresh_q <= 1'b1;
            state_q <= STATE_OBSERVE;
          end
        end
        STATE_OBSERVE: begin
          if (observed_ready) begin
            state_q <= STATE_FIRST_TAKE;
          end
        end
        STATE_FIRST_TAKE: begin
          if (take_ready) begin
            state_q <= next_valid ? STATE_SEED : STATE_CLEAR;
          end
        end
        STATE_SEED: begin
          state_q <= STATE_LOAD;
        end
        STATE_LOAD: begin
          if (walk_end) begin
            drain_q <= DRAIN_CYCLES - 4'd1;
            state_q <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (drain_q == 4'd0) begin
            state_q <= STATE_GATHER;
          end
        end
        STATE_GATHER: begin
          if (walk_end) begin
            state_q <= STATE_ALPHA;
          end
        end
        STATE_ALPHA: begin
          if (alpha_ready) begin
            state_q <= STATE_RECIPROCAL;
          end
        end
        STATE_RECIPROCAL: begin
          if (reciprocal_done) begin
            state_q <= STATE_BOUNDARY;
          end
        end
        STATE_BOUNDARY: begin
          if (walk_start) begin
            last_update_q <= !next_valid;
            state_q       <= STATE_PASS;
          end
        end
        STATE_PASS: begin
          if (walk_end) begin
            fresh_q <= 1'b0;
            bank_q  <= !bank_q;
            drain_q <= DRAIN_CYCLES - 4'd1;
            state_q <= STATE_PASS_DRAIN;
          end
        end
        STATE_PASS_DRAIN: begin
          if (last_update_q) begin
            if (rmw_done_q && lane_timer_q == 4'd0 && !broadcast_load) begin
              state_q <= STATE_FINISH;
            end
          end else if (drain_q == 4'd0) begin
            state_q <= STATE_GATHER;
          end
        end
        STATE_CLEAR: begin
          if (update_done) begin
            state_q <= STATE_FINISH;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // STEP DELAY TO THE BROADCAST
  // Steps reach the lanes seven cycles after they are walked, when the k of their column is ready.
  localparam int STEP_DELAY = 6;

  logic [1:0] step_kind_d         [STEP_DELAY + 1];
  logic [3:0] step_slot_d         [STEP_DELAY + 1];
  logic [3:0] step_lane_d         [STEP_DELAY + 1];
  logic [6:0] step_column_d       [STEP_DELAY + 1];

  // One-bit flags shift as packed vectors, so that the RTL and the netlist give each stage the same index.
  logic [STEP_DELAY:1] step_last_d;
  logic [STEP_DELAY:1] step_pass_first_d;
  logic [STEP_DELAY:1] step_final_column_d;
  logic [STEP_DELAY:1] step_end_d;
  logic [STEP_DELAY:1] step_fresh_d;
  logic [STEP_DELAY:1] step_read_bank_d;

  always_ff @(posedge centre_clk) begin
    step_last_d         <= {step_last_d[STEP_DELAY-1:1], walk_last};
    step_pass_first_d   <= {step_pass_first_d[STEP_DELAY-1:1], walk_column_q == 7'd0 && walk_slot_q == 4'd0};
    step_final_column_d <= {step_final_column_d[STEP_DELAY-1:1], walk_column_q == 7'd70};
    step_end_d          <= {step_end_d[STEP_DELAY-1:1], walk_end};
    step_fresh_d        <= {step_fresh_d[STEP_DELAY-1:1], fresh_q};
    step_read_bank_d    <= {step_read_bank_d[STEP_DELAY-1:1], bank_q};
  end

  assign step_kind_d[0]         = walk_kind_q;
  assign step_slot_d[0]         = walk_slot_q;
  assign step_lane_d[0]         = walk_lane_q;
  assign step_column_d[0]       = walk_column_q;

  for (genvar stage = 1; stage <= STEP_DELAY; stage++) begin : g_step_delay
    always_ff @(posedge centre_clk) begin
      if (!rst_n) begin
        step_kind_d[stage] <= KIND_NONE;
      end else begin
        step_kind_d[stage] <= step_kind_d[stage - 1];
      end
    end

    always_ff @(posedge centre_clk) begin
      step_slot_d[stage]         <= step_slot_d[stage - 1];
      step_lane_d[stage]         <= step_lane_d[stage - 1];
      step_column_d[stage]       <= step_column_d[stage - 1];
    end
  end

  logic [1:0] arrive_kind;
  logic       arrive_entry;
  logic       arrive_k;

  assign arrive_kind  = step_kind_d[STEP_DELAY];
  assign arrive_entry = arrive_kind == KIND_ENTRY;
  assign arrive_k     = arrive_entry && step_slot_d[STEP_DELAY] == 4'd0;
  assign x_lookup_end = step_end_d[STEP_DELAY] && (arrive_entry || arrive_kind == KIND_LOAD);

  // K PIPELINE
  // The owner lane returns g two cycles after the request, and the centre multiplier takes three more.
  logic signed [31:0] lane_g_value [LANES];
  logic               k_request;
  logic signed [31:0] k_g;
  logic signed [35:0] k_product;
  logic signed [31:0] k_new;
  logic [28:0]        reciprocal;

  assign k_request = step_kind_d[3] == KIND_ENTRY && step_slot_d[3] == 4'd0;

  always_comb begin
    k_g = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (step_lane_d[3] == 4'(lane)) begin
        k_g = lane_g_value[lane];
      end
    end
  end

  assign k_new = saturate(64'(k_product));

  // BROADCAST REGISTERS
  logic [1:0]         cast_kind_q;
  logic [3:0]         cast_slot_q;
  logic               cast_last_q;
  logic [3:0]         cast_lane_q;
  logic               cast_pass_first_q;
  logic               cast_final_column_q;
  logic               cast_end_q;
  logic               cast_fresh_q;
  logic               cast_read_bank_q;
  logic               cast_x_q;
  logic               cast_observed_q;
  logic [2:0]         cast_shift_q;
  logic signed [31:0] cast_k_q;
  logic [3:0]         cast_g_slot_q;
  logic               cast_column_valid_q;
  logic [3:0]         cast_column_owner_q;
  logic [3:0]         cast_column_slot_q;
  logic signed [39:0] cast_column_sum_q;

  logic               step_x;
  logic               step_observed;
  logic [8:0]         load_group;
  logic               g_request;
  logic               column_done;
  logic [3:0]         column_owner;
  logic [3:0]         column_slot;
  logic signed [39:0] column_total;

  assign g_request      = walk_kind_q == KIND_ENTRY && walk_slot_q == 4'd0;
  assign broadcast_load = arrive_kind != KIND_NONE || g_request || column_done;

  always_ff @(posedge centre_clk) begin
    if (!rst_n) begin
      cast_kind_q         <= KIND_NONE;
      cast_column_valid_q <= 1'b0;
      lane_timer_q        <= '0;
    end else begin
      cast_kind_q         <= arrive_kind;
      cast_column_valid_q <= column_done;
      lane_timer_q        <= broadcast_load ? LANE_FLUSH : (lane_timer_q == 4'd0 ? 4'd0 : lane_timer_q - 4'd1);
    end
  end

  always_ff @(posedge centre_clk) begin
    cast_slot_q         <= step_slot_d[STEP_DELAY];
    cast_last_q         <= step_last_d[STEP_DELAY];
    cast_lane_q         <= step_lane_d[STEP_DELAY];
    cast_pass_first_q   <= step_pass_first_d[STEP_DELAY];
    cast_final_column_q <= step_final_column_d[STEP_DELAY];
    cast_end_q          <= step_end_d[STEP_DELAY];
    cast_fresh_q        <= step_fresh_d[STEP_DELAY];
    cast_read_bank_q    <= step_read_bank_d[STEP_DELAY];
    cast_x_q            <= arrive_entry && step_x;
    cast_observed_q     <= arrive_entry && step_observed;
    cast_shift_q        <= shift_q;
    if (arrive_k) begin
      cast_k_q <= k_new;
    end else if (arrive_kind == KIND_LOAD) begin
      cast_k_q <= signed'({1'b0, delta_q});
    end
    if (g_request) begin
      cast_g_slot_q <= walk_div_q;
    end
    if (column_done) begin
      cast_column_owner_q <= column_owner;
      cast_column_slot_q  <= column_slot;
      cast_column_sum_q   <= column_total;
    end else if (arrive_kind == KIND_LOAD) begin
      cast_column_sum_q   <= 40'(load_group);
    end
  end

  // LANES
  logic signed [31:0] lane_column_term [LANES];
  logic               lane_bounded     [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mce_solver_lane #(
      .LANES   (LANES),
      .LANE_ID (lane)
    ) u_lane (
      .clk               (lane_clk[lane]),
      .rst_n             (rst_n),
      .step_kind         (cast_kind_q),
      .step_slot         (cast_slot_q),
      .step_last         (cast_last_q),
      .step_lane         (cast_lane_q),
      .step_pass_first   (cast_pass_first_q),
      .step_final_column (cast_final_column_q),
      .step_fresh        (cast_fresh_q),
      .step_read_bank    (cast_read_bank_q),
      .step_x            (cast_x_q),
      .step_observed     (cast_observed_q),
      .step_shift        (cast_shift_q),
      .step_k            (cast_k_q),
      .g_request_slot    (cast_g_slot_q),
      .column_valid      (cast_column_valid_q),
      .column_owner      (cast_column_owner_q),
      .column_slot       (cast_column_slot_q),
      .column_sum        (cast_column_sum_q),
      .column_term       (lane_column_term[lane]),
      .diagonal_bounded  (lane_bounded[lane]),
      .g_value           (lane_g_value[lane])
    );
  end

  // RETURN DELAY TO THE COLUMN ACCUMULATOR
  // Lane terms of a step reach the tree seven cycles after its broadcast and the accumulator one later.
  localparam int RETURN_DELAY = 8;

  logic [1:0] return_kind_d  [RETURN_DELAY + 1];
  logic [3:0] return_slot_d  [RETURN_DELAY + 1];
  logic [3:0] return_lane_d  [RETURN_DELAY + 1];

  logic [RETURN_DELAY:1] return_last_d;
  logic [RETURN_DELAY:1] return_end_d;

  always_ff @(posedge centre_clk) begin
    return_last_d <= {return_last_d[RETURN_DELAY-1:1], cast_last_q};
    return_end_d  <= {return_end_d[RETURN_DELAY-1:1], cast_end_q};
  end

  assign return_kind_d[0] = cast_kind_q;
  assign return_slot_d[0] = cast_slot_q;
  assign return_lane_d[0] = cast_lane_q;

  for (genvar stage = 1; stage <= RETURN_DELAY; stage++) begin : g_return_delay
    always_ff @(posedge centre_clk) begin
      if (!rst_n) begin
        return_kind_d[stage] <= KIND_NONE;
      end else begin
        return_kind_d[stage] <= return_kind_d[stage - 1];
      end
    end

    always_ff @(posedge centre_clk) begin
      return_slot_d[stage] <= return_slot_d[stage - 1];
      return_lane_d[stage] <= return_lane_d[stage - 1];
    end
  end

  // BOUNDED FLAGS
  // The last step of column j carries the diagonal entry from lane j mod LANES.
  localparam int TREE_STAGE = RETURN_DELAY - 1;

  logic       bound_write;
  logic [6:0] bound_column;
  logic       bound_value;

  assign bound_write  = return_kind_d[TREE_STAGE] == KIND_ENTRY && return_last_d[TREE_STAGE];
  assign bound_column = 7'(return_slot_d[TREE_STAGE]) * 7'(LANES) + 7'(return_lane_d[TREE_STAGE]);

  always_comb begin
    bound_value = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (return_lane_d[TREE_STAGE] == 4'(lane)) begin
        bound_value = lane_bounded[lane];
      end
    end
  end

  // COLUMN ADDER TREE
  // A chain of 3:2 compressors keeps the lane terms in carry-save form until the accumulator.
  logic [39:0] tree_sum;
  logic [39:0] tree_carry;
  logic [39:0] tree_sum_q;
  logic [39:0] tree_carry_q;

  always_comb begin
    logic [39:0] term;
    logic [39:0] next_sum;
    logic [39:0] next_carry;
    tree_sum   = 40'(lane_column_term[0]);
    tree_carry = 40'(lane_column_term[1]);
    for (int lane = 2; lane < LANES; lane++) begin
      term       = 40'(lane_column_term[lane]);
      next_sum   = tree_sum ^ tree_carry ^ term;
      next_carry = ((tree_sum & tree_carry) | (tree_sum & term) | (tree_carry & term)) << 1;
      tree_sum   = next_sum;
      tree_carry = next_carry;
    end
  end

  always_ff @(posedge centre_clk) begin
    tree_sum_q   <= tree_sum;
    tree_carry_q <= tree_carry;
  end

  // COLUMN ACCUMULATOR
  logic [1:0]         accumulate_kind;
  logic               accumulate_first;
  logic [39:0]        accumulate_base;
  logic [39:0]        accumulate_sum;
  logic [39:0]        accumulate_carry;
  logic signed [39:0] accumulator_q;

  assign accumulate_kind  = return_kind_d[RETURN_DELAY];
  assign accumulate_first = return_slot_d[RETURN_DELAY] == 4'd0;

  always_comb begin
    if (!accumulate_first) begin
      accumulate_base = accumulator_q;
    end else if (accumulate_kind == KIND_GATHER) begin
      accumulate_base = lambda;
    end else begin
      accumulate_base = '0;
    end
  end

  assign accumulate_sum   = accumulate_base ^ tree_sum_q ^ tree_carry_q;
  assign accumulate_carry = ((accumulate_base & tree_sum_q) | (accumulate_base & tree_carry_q) | (tree_sum_q & tree_carry_q)) << 1;
  assign column_total     = signed'(accumulate_sum + accumulate_carry);
  assign column_done      = accumulate_kind == KIND_ENTRY && return_last_d[RETURN_DELAY];
  assign column_owner     = return_lane_d[RETURN_DELAY];
  assign column_slot      = return_slot_d[RETURN_DELAY];

  always_ff @(posedge centre_clk) begin
    if (accumulate_kind == KIND_ENTRY || accumulate_kind == KIND_GATHER) begin
      accumulator_q <= column_total;
    end
  end

  always_ff @(posedge centre_clk) begin
    if (!rst_n) begin
      alpha_ready <= 1'b0;
    end else begin
      alpha_ready <= accumulate_kind == KIND_GATHER && return_end_d[RETURN_DELAY];
    end
  end

  // RECIPROCAL OF ALPHA
  logic [39:0] alpha;

  assign alpha = accumulator_q < signed'(lambda) ? lambda : accumulator_q;

  mce_reciprocal u_reciprocal (
    .clk      (centre_clk),
    .rst_n    (rst_n),
    .start    (reciprocal_start),
    .divisor  (alpha),
    .quotient (reciprocal),
    .done     (reciprocal_done)
  );

  // PAIR FETCH
  logic [13:0] found_code;
  logic [11:0] found_sample;
  logic [6:0]  weight_index;
  logic        weight_x;

  mce_solver_fetch #(
    .LANES (LANES)
  ) u_fetch (
    .clk              (centre_clk),
    .rst_n            (rst_n),
    .start            (solve_start),
    .level_min        (level_min_q),
    .level_max        (level_max_q),
    .observed_ready   (observed_ready),
    .observed         (observed),
    .bound_write      (bound_write),
    .bound_column     (bound_column),
    .bound_value      (bound_value),
    .pair_read        (pair_read),
    .pair_word        (pair_word),
    .pair_code_word   (pair_code_word),
    .pair_sample_word (pair_sample_word),
    .redecode_level   (redecode_level),
    .redecode_x       (redecode_x),
    .pair_found       (pair_found),
    .pair_end         (pair_end),
    .found_code       (found_code),
    .found_sample     (found_sample),
    .take             (take),
    .take_done        (take_done),
    .next_valid       (next_valid),
    .step_column      (step_column_d[STEP_DELAY]),
    .step_x           (step_x),
    .step_observed    (step_observed),
    .load_slot        (step_slot_d[STEP_DELAY]),
    .load_group       (load_group),
    .weight_index     (weight_index),
    .weight_x         (weight_x)
  );

  // WEIGHT UPDATE AND ERROR FORMER
  mce_solver_weights u_weights (
    .clk               (clk),
    .centre_clk        (centre_clk),
    .rst_n             (rst_n),
    .busy              (busy_q),
    .gain              (gain_q),
    .offset            (offset_q),
    .k_request         (k_request),
    .k_g               (k_g),
    .k_reciprocal      (reciprocal),
    .k_product         (k_product),
    .k_push            (arrive_k),
    .k_value           (k_new),
    .update_start      (update_start),
    .update_fresh      (fresh_q),
    .update_clear      (update_clear),
    .weight_index      (weight_index),
    .weight_x          (weight_x),
    .update_done       (update_done),
    .sample_request    (take && pair_found),
    .sample_code       (found_code),
    .sample_value      (found_sample),
    .sample_done       (sample_done),
    .error_seed        (error_seed),
    .select_wmem_ce    (select_wmem_ce),
    .select_wmem_we    (select_wmem_we),
    .select_wmem_addr  (select_wmem_addr),
    .select_wmem_wdata (select_wmem_wdata),
    .host_wmem_ce      (host_wmem_ce),
    .host_wmem_we      (host_wmem_we),
    .host_wmem_addr    (host_wmem_addr),
    .host_wmem_wdata   (host_wmem_wdata),
    .wmem_rdata        (wmem_rdata)
  );

endmodule
