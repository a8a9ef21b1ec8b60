// Pair fetch of the solver, from the capture buffer through the re-decode port.
module mce_solver_fetch #(
  parameter int LANES = 8
) (
  input  logic        clk,               // gated centre clock
  input  logic        rst_n,

  // SOLVE START
  input  logic        start,
  input  logic [5:0]  level_min,
  input  logic [5:0]  level_max,
  output logic        observed_ready,
  output logic [70:0] observed,

  // BOUNDED FLAGS FROM THE DIAGONAL ENTRIES
  input  logic        bound_write,
  input  logic [6:0]  bound_column,
  input  logic        bound_value,

  // CAPTURE BUFFER
  output logic        pair_read,
  output logic [8:0]  pair_word,
  input  logic [63:0] pair_code_word,
  input  logic [63:0] pair_sample_word,

  // RE-DECODE PORT
  output logic [5:0]  redecode_level,
  input  logic [70:0] redecode_x,

  // HELD PAIR
  output logic        pair_found,
  output logic        pair_end,
  output logic [13:0] found_code,
  output logic [11:0] found_sample,
  input  logic        take,              // load the held pair into x_next and scan on
  output logic        take_done,
  output logic        next_valid,

  // ACTIVATION LOOKUPS
  input  logic [6:0]  step_column,
  output logic        step_x,
  output logic        step_observed,
  input  logic [3:0]  load_slot,
  output logic [8:0]  load_group,
  input  logic [6:0]  weight_index,
  output logic        weight_x
);

  // OBSERVED MASK
  // Two re-decodes at the start give x(level_max) and x(level_min), each two cycles after its level.
  logic [4:0] observe_step_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      observe_step_q <= '0;
      observed_ready <= 1'b0;
    end else if (start) begin
      observe_step_q <= 5'b00001;
      observed_ready <= 1'b0;
    end else begin
      observe_step_q <= {observe_step_q[3:0], 1'b0};
      if (observe_step_q[4]) begin
        observed_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      observed <= '0;
    end else if (observe_step_q[3]) begin
      observed <= redecode_x;
    end else if (observe_step_q[4]) begin
      observed <= observed & ~redecode_x;
    end
  end

  // PAIR SCAN
  localparam logic [2:0] SCAN_IDLE  = 3'd0;
  localparam logic [2:0] SCAN_READ  = 3'd1;
  localparam logic [2:0] SCAN_WAIT  = 3'd2;
  localparam logic [2:0] SCAN_LOOK  = 3'd3;
  localparam logic [2:0] SCAN_FOUND = 3'd4;
  localparam logic [2:0] SCAN_END   = 3'd5;

  logic [2:0]  scan_state_q;
  logic        scan_wait_q;
  logic [11:0] pair_q;              // next pair to look at, 0 to 2048
  logic [3:0]  slot_valid;
  logic [3:0]  slot_eligible;
  logic        slot_hit;
  logic [1:0]  slot_first;
  logic        last_word;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_valid[slot]    = pair_code_word[15 * slot + 14];
      slot_eligible[slot] = slot_valid[slot] && 2'(slot) >= pair_q[1:0];
    end
  end

  always_comb begin
    slot_first = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (slot_eligible[slot]) begin
        slot_first = 2'(slot);
      end
    end
  end

  assign slot_hit  = |slot_eligible;
  assign last_word = pair_q[10:2] == 9'd511;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_state_q <= SCAN_IDLE;
      scan_wait_q  <= 1'b0;
      pair_read    <= 1'b0;
      pair_q       <= '0;
    end else if (start) begin
      scan_state_q <= SCAN_READ;
      pair_read    <= 1'b0;
      pair_q       <= '0;
    end else begin
      pair_read <= 1'b0;
      case (scan_state_q)
        SCAN_READ: begin
          pair_read    <= 1'b1;
          scan_wait_q  <= 1'b1;
          scan_state_q <= SCAN_WAIT;
        end
        SCAN_WAIT: begin
          scan_wait_q <= 1'b0;
          if (!scan_wait_q) begin
            scan_state_q <= SCAN_LOOK;
          end
        end
        SCAN_LOOK: begin
          if (slot_hit) begin
            pair_q       <= {pair_q[11:2], slot_first} + 12'd1;
            scan_state_q <= SCAN_FOUND;
          end else begin
            pair_q       <= {pair_q[11:2] + 10'd1, 2'b00};
            scan_state_q <= last_word ? SCAN_END : SCAN_READ;
          end
        end
        SCAN_FOUND: begin
          if (take) begin
            scan_state_q <= pair_q[11] ? SCAN_END : SCAN_READ;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign pair_found = scan_state_q == SCAN_FOUND;
  assign pair_end   = scan_state_q == SCAN_END;

  // Word and level are reset as well, so that the capture buffer and decoder never see them unknown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_word <= '0;
    end else if (scan_state_q == SCAN_READ) begin
      pair_word <= pair_q[10:2];
    end
  end

  always_ff @(posedge clk) begin
    if (scan_state_q == SCAN_LOOK && slot_hit) begin
      found_code   <= pair_code_word[15 * slot_first +: 14];
      found_sample <= pair_sample_word[12 * slot_first +: 12];
    end
  end

  // RE-DECODE INTO X_NEXT
  logic [70:0] x_next_q;
  logic [2:0]  take_step_q;
  logic        take_clear;

  assign take_clear = take && pair_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      redecode_level <= '0;
    end else if (observe_step_q[0]) begin
      redecode_level <= level_max;
    end else if (observe_step_q[1]) begin
      redecode_level <= level_min;
    end else if (take && pair_found) begin
      redecode_level <= found_code[13:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_step_q <= '0;
      take_done   <= 1'b0;
      next_valid  <= 1'b0;
    end else begin
      take_step_q <= {take_step_q[1:0], take && pair_found};
      take_done   <= take_step_q[2] || take_clear;
      if (take_step_q[2]) begin
        next_valid <= 1'b1;
      end else if (take_clear) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_step_q[2]) begin
      x_next_q <= redecode_x;
    end else if (take_clear) begin
      x_next_q <= '0;
    end
  end

  // SCALED CELLS
  // A cell is scaled while observed and bounded. Column j is rewritten only after its own steps have read it.
  // The column bound keeps synthesis from taking a write above cell 70 as free.
  logic [70:0] scaled_q;

  always_ff @(posedge clk) begin
    if (observe_step_q[4]) begin
      scaled_q <= observed & ~redecode_x;
    end else if (bound_write && bound_column <= 7'd70) begin
      scaled_q[bound_column] <= observed[bound_column] && bound_value;
    end
  end

  // LOOKUPS
  assign step_x        = x_next_q[step_column];
  assign step_observed = scaled_q[step_column];
  assign weight_x      = x_next_q[weight_index];

  always_comb begin
    load_group = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (32'(load_slot) * LANES + lane <= 70) begin
        load_group[lane] = x_next_q[32'(load_slot) * LANES + lane];
      end
    end
  end

endmodule
