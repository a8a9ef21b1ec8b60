module mce_drive_checker (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [111:0] code_data,
  input  logic         code_valid,
  input  logic [631:0] drive_data
);

  import mce_ref_pkg::*;

  real    sample_delay;      // after the clk_core edge, past the 550 ps output budget
  bit     enabled;
  remap_t active;            // the table that the bench expects on the comparators
  remap_t candidate;         // what a requested swap will load
  bit     swap_expected;
  bit     swap_at_muted;
  longint swap_edge;
  int     swaps_seen;
  int     errors;
  longint words_checked;
  longint words_unmuted;

  // Drive bits of each sample slot for every level and LSB value, rebuilt when a table changes
  logic [631:0] active_pattern [8][64];
  logic [631:0] candidate_pattern [8][64];
  logic [631:0] lsb_pattern [8][256];

  logic [112:0] recent [8];
  logic [1:0]   reset_class [8];
  longint       edges;
  int           edges_since_release;
  bit           reset_fell;
  realtime      reset_fall_time;
  longint       last_old_only;
  longint       last_muted;

  initial begin
    sample_delay = 0.7;
    enabled = 1'b0;
    for (int s = 0; s < 8; s++) begin
      for (int value = 0; value < 256; value++) begin
        lsb_pattern[s][value] = '0;
        for (int b = 0; b < 8; b++) begin
          lsb_pattern[s][value][8*(CELLS + b) + s] = value[b];
        end
      end
    end
    identity_table(active);
    identity_table(candidate);
    load_patterns(active, 1'b0);
    load_patterns(candidate, 1'b1);
    swap_expected = 1'b0;
    swap_at_muted = 1'b0;
    swap_edge = -1;
    swaps_seen = 0;
    errors = 0;
    words_checked = 0;
    words_unmuted = 0;
    edges = 0;
    edges_since_release = 0;
    reset_fell = 1'b0;
    reset_fall_time = 0.0;
    last_old_only = -1;
    last_muted = -1;
    for (int i = 0; i < 8; i++) begin
      recent[i] = '0;
      reset_class[i] = 2'd2;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.1f ns drive: %s", $realtime, message);
    end
  endtask

  // Sample slot s of a level is slot 0 shifted by s, since drive bit 8c + s is cell c in sample s.
  task automatic load_patterns(input remap_t table_in, input bit for_candidate);
    logic [631:0] word;
    word = '0;
    for (int level = 0; level < 64; level++) begin
      for (int c = 0; c < CELLS; c++) begin
        if (table_in[c][7] && int'(table_in[c][6:0]) == level - 1) begin
          word[8*c] = 1'b1;
        end
      end
      for (int s = 0; s < 8; s++) begin
        if (for_candidate) begin
          candidate_pattern[s][level] = word << s;
        end else begin
          active_pattern[s][level] = word << s;
        end
      end
    end
  endtask

  function automatic logic [631:0] expected_word(logic [112:0] source, bit use_candidate);
    logic [631:0] word;
    logic [13:0] code;
    word = '0;
    if (source[112]) begin
      for (int s = 0; s < 8; s++) begin
        code = source[14*s +: 14];
        word |= lsb_pattern[s][code[7:0]];
        word |= use_candidate ? candidate_pattern[s][code[13:8]] : active_pattern[s][code[13:8]];
      end
    end
    return word;
  endfunction

  task automatic expect_swap(input remap_t next_table, input bit at_muted);
    candidate = next_table;
    load_patterns(candidate, 1'b1);
    swap_at_muted = at_muted;
    swap_expected = 1'b1;
    last_old_only = -1;
    last_muted = -1;
  endtask

  // A core reset drops any pending swap, and its first edge returns both tables to the identity map.
  initial begin
    forever begin
      @(negedge rst_core_n);
      reset_fell = 1'b1;
      reset_fall_time = $realtime;
      swap_expected = 1'b0;
    end
  end

  initial begin
    forever begin
      @(posedge clk_core);
      recent[int'(edges % 8)] = {code_valid, code_data};
      // A reset that falls in the time step of the edge may or may not act at that edge. The edge
      // counts as possibly reset, and the reset is taken at the next edge.
      if (reset_fell && reset_fall_time == $realtime) begin
        reset_class[int'(edges % 8)] = 2'd1;
        edges_since_release = 0;
      end else begin
        if (rst_core_n !== 1'b1 || reset_fell) begin
          reset_class[int'(edges % 8)] = 2'd2;
          edges_since_release = 0;
          if (reset_fell) begin
            identity_table(active);
            load_patterns(active, 1'b0);
          end
        end else begin
          edges_since_release++;
          reset_class[int'(edges % 8)] = (edges_since_release <= 4) ? 2'd1 : 2'd0;
        end
        reset_fell = 1'b0;
      end
      edges++;
      #(sample_delay);
      if (enabled && edges >= 8) begin
        check(edges - 1);
      end
    end
  end

  // DRIVE WORD CHECK
  // The word after edge n decodes the code sampled at edge n - 3. A reset at any of the four
  // edges clears it, and the first edges after release may still be held in reset.
  task automatic check(input longint edge_index);
    logic [112:0] source;
    logic [631:0] expected_old;
    logic [631:0] expected_new;
    bit surely_reset;
    bit possibly_reset;
    bit match_old;
    bit match_new;

    source = recent[int'((edge_index - 3) % 8)];
    surely_reset = 1'b0;
    possibly_reset = reset_fell;
    for (longint e = edge_index - 3; e <= edge_index; e++) begin
      surely_reset |= (reset_class[int'(e % 8)] == 2'd2);
      possibly_reset |= (reset_class[int'(e % 8)] == 2'd1);
    end
    words_checked++;

    if ($isunknown(drive_data)) begin
      fail($sformatf("drive bus unknown after edge %0d", edge_index));
      return;
    end
    if (surely_reset) begin
      if (drive_data !== '0) begin
        fail($sformatf("drive bus not zero in core reset after edge %0d", edge_index));
      end
      return;
    end

    expected_old = expected_word(source, 1'b0);
    match_old = (drive_data === expected_old);
    if (possibly_reset && (match_old || drive_data === '0)) begin
      return;
    end
    if (!source[112]) begin
      last_muted = edge_index;
      if (drive_data !== '0) begin
        fail($sformatf("muted code drives 0x%0h after edge %0d", drive_data, edge_index));
      end
      return;
    end
    words_unmuted++;

    match_new = 1'b0;
    if (swap_expected) begin
      expected_new = expected_word(source, 1'b1);
      match_new = (drive_data === expected_new);
    end
    if (match_old && !match_new) begin
      last_old_only = edge_index;
    end else if (match_new && !match_old) begin
      if (swap_at_muted && last_muted <= last_old_only) begin
        fail($sformatf("swap at the next muted cycle took effect after edge %0d with no muted word since edge %0d",
                       edge_index, last_old_only));
      end
      active = candidate;
      active_pattern = candidate_pattern;
      swap_expected = 1'b0;
      swap_edge = edge_index;
      swaps_seen++;
    end else if (!match_old) begin
      fail($sformatf("drive word after edge %0d fits no table: code %h valid %b, first wrong bit %0d",
                     edge_index, source[111:0], source[112], first_difference(drive_data, expected_old)));
    end
  endtask

  function automatic int first_difference(logic [631:0] actual, logic [631:0] expected);
    for (int b = 0; b < 632; b++) begin
      if (actual[b] !== expected[b]) begin
        return b;
      end
    end
    return -1;
  endfunction

endmodule
