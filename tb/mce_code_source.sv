module mce_code_source (
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic [111:0] code_data,
  output logic         code_valid
);

  localparam longint HISTORY = 64'd1 << 17;

  typedef enum int {
    UNMUTED,
    MUTED,
    SPARSE
  } mute_mode_t;

  mute_mode_t mute_mode;
  int  unmuted_per_mille;   // share of unmuted cycles in SPARSE mode
  int  muted_per_mille;     // share of muted cycles in UNMUTED mode
  int  level_low;
  int  level_high;
  int  wide_per_mille;      // share of codes drawn over the full range whatever the range above
  bit  level_cycle;         // levels follow a fixed stride through the range, so that each one comes up
  int  level_count;
  real drive_delay;

  // EDGE RECORD
  // Entry n holds what the decoder sampled at clk_core edge n, and the reset seen at that edge.
  logic [112:0] history [HISTORY];
  logic [1:0]   reset_class [HISTORY];   // 2 surely reset, 1 possibly, 0 not
  longint       edges;
  longint       unmuted_cycles;
  int           edges_since_release;
  bit           reset_fell;
  realtime      last_edge_time;

  initial begin
    code_data = '0;
    code_valid = 1'b0;
    mute_mode = MUTED;
    unmuted_per_mille = 50;
    muted_per_mille = 0;
    level_low = 0;
    level_high = 63;
    wide_per_mille = 0;
    level_cycle = 1'b0;
    level_count = 0;
    drive_delay = 0.25;
    edges = 0;
    unmuted_cycles = 0;
    edges_since_release = 0;
    reset_fell = 1'b0;
    last_edge_time = 0;
  end

  initial begin
    forever begin
      @(negedge rst_core_n);
      reset_fell = 1'b1;
    end
  end

  // With level_cycle set, the codes of each unmuted cycle step through the range, so that a
  // capture, which keeps two codes four apart from each cycle, meets every level.
  function automatic logic [13:0] random_code(int slot);
    int level;
    int range;
    range = level_high - level_low + 1;
    if (level_cycle) begin
      level = level_low + (level_count * 37 + (slot / 4) * (range / 2)) % range;
    end else if (int'($urandom_range(999)) < wide_per_mille) begin
      level = int'($urandom_range(63));
    end else begin
      level = level_low + int'($urandom_range(level_high - level_low));
    end
    return {6'(level), 8'($urandom)};
  endfunction

  function automatic bit next_valid();
    case (mute_mode)
      UNMUTED: return int'($urandom_range(999)) >= muted_per_mille;
      SPARSE:  return int'($urandom_range(999)) < unmuted_per_mille;
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    forever begin
      @(posedge clk_core);
      history[int'(edges % HISTORY)] = {code_valid, code_data};
      if (rst_core_n !== 1'b1 || reset_fell) begin
        reset_class[int'(edges % HISTORY)] = 2'd2;
        edges_since_release = 0;
      end else begin
        edges_since_release++;
        reset_class[int'(edges % HISTORY)] = (edges_since_release <= 4) ? 2'd1 : 2'd0;
      end
      reset_fell = 1'b0;
      last_edge_time = $realtime;
      edges++;
      #(drive_delay);
      code_valid = next_valid();
      for (int s = 0; s < 8; s++) begin
        code_data[14*s +: 14] = random_code(s);
      end
      if (code_valid) begin
        level_count++;
      end
      unmuted_cycles += longint'(code_valid);
    end
  end

  // Edges are counted from the start, so edge n is n clk_core cycles after the first one.
  function automatic logic [112:0] sampled(longint edge_index);
    return history[int'(edge_index % HISTORY)];
  endfunction

  function automatic logic [14:0] code_at(longint position);
    logic [112:0] entry;
    entry = history[int'((position / 8) % HISTORY)];
    return {entry[112], entry[14*int'(position % 8) +: 14]};
  endfunction

endmodule
