// Code side of the capture: picks four codes a pop period and tracks their level range.
module mce_capture_codes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         capturing,
  input  logic [3:0]   position,
  input  logic         strobe,

  // DECODER TAP
  input  logic [111:0] tap_code,
  input  logic         tap_valid,

  // BUFFER WRITE
  output logic         write_valid,
  output logic [8:0]   write_word,
  output logic [63:0]  write_data,

  // RESULT
  output logic [5:0]   level_min,
  output logic [5:0]   level_max,
  output logic         level_pending,
  output logic         finished
);

  // CODE CHAINS
  // Slots 0 and 2 take sample p mod 8 and slots 1 and 3 take sample (p + 4) mod 8,
  // each of two consecutive cycles, so two chains of three stages hold every slot.
  // A muted code is stored with its code field cleared.
  logic [2:0]       sample_even;
  logic [2:0]       sample_odd;
  logic [2:0][14:0] chain_even;
  logic [2:0][14:0] chain_odd;

  assign sample_even = position[2:0];
  assign sample_odd  = {~position[2], position[1:0]};

  always_ff @(posedge clk) begin
    chain_even[0] <= {tap_valid, tap_code[14*sample_even +: 14] & {14{tap_valid}}};
    chain_odd[0]  <= {tap_valid, tap_code[14*sample_odd +: 14] & {14{tap_valid}}};
    chain_even[1] <= chain_even[0];
    chain_odd[1]  <= chain_odd[0];
    chain_even[2] <= chain_even[1];
    chain_odd[2]  <= chain_odd[1];
  end

  // WORD ASSEMBLY
  // The word of the period that starts in cycle T is complete in cycle T + 3 for p below 8 and T + 4 above.
  logic [3:0]  strobe_delay;
  logic        load;
  logic [59:0] word_next;

  assign load = position[3] ? strobe_delay[3] : strobe_delay[2];

  always_comb begin
    word_next[14:0]  = chain_even[2];
    word_next[29:15] = position[2] ? chain_odd[1] : chain_odd[2];
    word_next[44:30] = chain_even[1];
    word_next[59:45] = position[2] ? chain_odd[0] : chain_odd[1];
  end

  // WRITE REGISTER
  logic [8:0] word_count;
  logic       write_last;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      strobe_delay <= '0;
      write_valid  <= 1'b0;
      write_last   <= 1'b0;
      word_count   <= '0;
    end else begin
      strobe_delay <= {strobe_delay[2:0], strobe};
      write_valid  <= load;
      write_last   <= load & (word_count == 9'd511);
      if (load) begin
        word_count <= word_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      write_word <= word_count;
      write_data <= {4'b0, word_next};
    end
  end

  // LEVEL RANGE OF THE WORD
  function automatic logic [5:0] lower(logic [5:0] left, logic [5:0] right);
    return (left < right) ? left : right;
  endfunction

  function automatic logic [5:0] higher(logic [5:0] left, logic [5:0] right);
    return (left > right) ? left : right;
  endfunction

  logic [3:0][5:0] min_input;
  logic [3:0][5:0] max_input;
  logic [3:0]      slot_valid;
  logic [5:0]      word_min;
  logic [5:0]      word_max;
  logic            word_any;

  // Muted slots enter as 63 for the minimum and 0 for the maximum.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_valid[slot] = write_data[15*slot + 14];
      min_input[slot]  = write_data[15*slot + 8 +: 6] | {6{~slot_valid[slot]}};
      max_input[slot]  = write_data[15*slot + 8 +: 6];
    end
  end

  assign word_min = lower(lower(min_input[0], min_input[1]), lower(min_input[2], min_input[3]));
  assign word_max = higher(higher(max_input[0], max_input[1]), higher(max_input[2], max_input[3]));
  assign word_any = |slot_valid;

  logic [5:0] range_min;
  logic [5:0] range_max;
  logic       range_any;
  logic       range_last;

  // A word that completes after the capture has ended is not stored, so it
  // must not reach the range either.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      range_any  <= 1'b0;
      range_last <= 1'b0;
    end else begin
      range_any  <= write_valid & word_any & capturing;
      range_last <= write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      range_min <= word_min;
      range_max <= word_max;
    end
  end

  assign level_pending = range_any;

  // CAPTURE RANGE
  // Both limits read 0 until an unmuted code has been written.
  logic seen;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      seen      <= 1'b0;
      level_min <= '0;
      level_max <= '0;
      finished  <= 1'b0;
    end else begin
      if (range_any) begin
        seen <= 1'b1;
        if (!seen || range_min < level_min) begin
          level_min <= range_min;
        end
        if (!seen || range_max > level_max) begin
          level_max <= range_max;
        end
      end
      if (range_last) begin
        finished <= 1'b1;
      end
    end
  end

endmodule
