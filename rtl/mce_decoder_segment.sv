// One segment of the south band: remap entries, comparators and drive flops of its cells.
module mce_decoder_segment #(
  parameter int FIRST_CELL = 0,
  parameter int CELLS      = 9
) (
  input  logic               clk,
  input  logic               datapath_clk,
  input  logic               table_clk,
  input  logic               rst_n,

  // SPINE STAGE
  input  logic [47:0]        spine_level,
  input  logic               spine_valid,

  // TABLE PORTS
  input  logic               table_write,
  input  logic [6:0]         table_cell,
  input  logic [7:0]         table_data,
  input  logic               swap,
  input  logic [6:0]         read_cell,
  output logic [7:0]         read_shadow,
  output logic [7:0]         read_active,

  // RE-DECODE
  input  logic [5:0]         redecode_level,
  output logic [CELLS-1:0]   redecode_x,

  // DRIVE
  output logic [8*CELLS-1:0] drive
);

  // Entries are {enable, rank}. Cells 63 to 70 start disabled with rank 127.
  function automatic logic [7:0] identity_entry(int index);
    if (index < 63) begin
      return {1'b1, 7'(index)};
    end
    return 8'h7F;
  endfunction

  function automatic logic cell_on(logic [7:0] entry, logic [5:0] level);
    return entry[7] & (entry[6:0] < {1'b0, level});
  endfunction

  // REMAP TABLE
  logic [CELLS-1:0][7:0] shadow_entry;
  logic [CELLS-1:0][7:0] active_entry;

  // A swap in the same cycle as a write copies the entry as it was before the write.
  always_ff @(posedge table_clk) begin
    for (int index = 0; index < CELLS; index++) begin
      if (!rst_n) begin
        shadow_entry[index] <= identity_entry(FIRST_CELL + index);
        active_entry[index] <= identity_entry(FIRST_CELL + index);
      end else begin
        if (table_write && table_cell == 7'(FIRST_CELL + index)) begin
          shadow_entry[index] <= table_data;
        end
        if (swap) begin
          active_entry[index] <= shadow_entry[index];
        end
      end
    end
  end

  // TABLE READ
  // The index is registered in the segment and the selected entry again before
  // it leaves, so that neither crossing of the south band shares a cycle with
  // the entry select.
  logic [6:0] read_cell_q;
  logic [7:0] read_shadow_d;
  logic [7:0] read_active_d;

  always_ff @(posedge clk) begin
    read_cell_q <= read_cell;
  end

  always_comb begin
    read_shadow_d = '0;
    read_active_d = '0;
    for (int index = 0; index < CELLS; index++) begin
      if (read_cell_q == 7'(FIRST_CELL + index)) begin
        read_shadow_d = read_shadow_d | shadow_entry[index];
        read_active_d = read_active_d | active_entry[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_shadow <= read_shadow_d;
    read_active <= read_active_d;
  end

  // SEGMENT STAGE
  logic [47:0] level_q;
  logic        valid_q;

  always_ff @(posedge datapath_clk) begin
    level_q <= spine_level;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= spine_valid;
    end
  end

  // COMPARATORS
  logic [8*CELLS-1:0] drive_next;

  always_comb begin
    for (int index = 0; index < CELLS; index++) begin
      for (int sample = 0; sample < 8; sample++) begin
        drive_next[8*index + sample] = cell_on(active_entry[index], level_q[6*sample +: 6]);
      end
    end
  end

  // DRIVE REGISTER
  always_ff @(posedge datapath_clk) begin
    if (!rst_n || !valid_q) begin
      drive <= '0;
    end else begin
      drive <= drive_next;
    end
  end

  // RE-DECODE REGISTER
  always_ff @(posedge clk) begin
    for (int index = 0; index < CELLS; index++) begin
      redecode_x[index] <= cell_on(active_entry[index], redecode_level);
    end
  end

endmodule
