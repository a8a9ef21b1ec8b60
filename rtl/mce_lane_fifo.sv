// Sixteen-word asynchronous FIFO from a lane clock into the core clock, with Gray pointers.
module mce_lane_fifo (
  // WRITE SIDE
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write,
  input  logic [24:0] write_data,
  output logic        full,

  // READ SIDE
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        test_enable,
  input  logic        flush,
  input  logic        pop,
  output logic [24:0] pop_word,
  output logic        ready,
  output logic        empty
);

  function automatic logic [4:0] to_gray(logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    return value;
  endfunction

  // STORAGE
  logic [15:0][24:0] storage;

  // WRITE POINTER
  // Reset asynchronously, because the lane clock may be stopped while the core is reset.
  logic [4:0] write_pointer;
  logic [4:0] write_gray;
  logic [4:0] read_gray_seen;
  logic [4:0] read_gray;
  logic       write_accept;

  assign full         = write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]};
  assign write_accept = write & ~full;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 5'd1;
      write_gray    <= to_gray(write_pointer + 5'd1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_pointer[3:0]] <= write_data;
    end
  end

  // POINTER SYNCHRONIZERS
  logic [4:0] write_gray_seen;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_pointer_sync
    mce_sync u_write_pointer_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_seen[bit_index])
    );

    mce_sync u_read_pointer_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_seen[bit_index])
    );
  end

  // READ STATUS
  logic [4:0] write_pointer_seen;
  logic [4:0] read_pointer;
  logic [4:0] held_words;
  logic       nothing_held;

  assign write_pointer_seen = from_gray(write_gray_seen);
  assign held_words         = write_pointer_seen - read_pointer;
  assign nothing_held       = write_gray_seen == read_gray;
  assign ready              = ~flush & (held_words >= 5'd8);
  assign empty              = flush | nothing_held;

  // READ SIDE CLOCK GATE
  // Open while the lane is enabled, or while a flush still has words to drop.
  logic read_enable;
  logic read_gated_clk;

  assign read_enable = ~flush | ~nothing_held | ~read_rst_n;

  mce_clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_gated_clk)
  );

  // READ POINTER
  logic pop_accept;

  assign pop_accept = pop & ~empty;

  always_ff @(posedge read_gated_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (flush) begin
      read_pointer <= write_pointer_seen;
      read_gray    <= write_gray_seen;
    end else if (pop_accept) begin
      read_pointer <= read_pointer + 5'd1;
      read_gray    <= to_gray(read_pointer + 5'd1);
    end
  end

  // The word crosses from the lane clock here; the Gray pointer has already shown that it is stable.
  always_ff @(posedge read_gated_clk) begin
    if (pop_accept) begin
      pop_word <= storage[read_pointer[3:0]];
    end
  end

endmodule
