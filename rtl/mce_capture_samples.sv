// Sample side of the capture: per-lane word offsets and the sample word of each pop period.
module mce_capture_samples (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  lane0_offset,
  input  logic [1:0]  lane1_offset,
  input  logic        strobe,
  input  logic        popped,

  // POPPED WORDS
  input  logic [23:0] lane0_data,
  input  logic [23:0] lane1_data,

  // BUFFER WRITE
  output logic        write_valid,
  output logic [8:0]  write_word,
  output logic [63:0] write_data,
  output logic        finished
);

  // WORD OFFSET DELAY LINES
  // Stage n holds the word popped n pop periods before the one now at the lane output.
  logic [3:1][23:0] lane0_delay;
  logic [3:1][23:0] lane1_delay;

  always_ff @(posedge clk) begin
    if (popped) begin
      lane0_delay[1] <= lane0_data;
      lane1_delay[1] <= lane1_data;
      lane0_delay[2] <= lane0_delay[1];
      lane1_delay[2] <= lane1_delay[1];
      lane0_delay[3] <= lane0_delay[2];
      lane1_delay[3] <= lane1_delay[2];
    end
  end

  logic [23:0] lane0_aligned;
  logic [23:0] lane1_aligned;

  always_comb begin
    case (lane0_offset)
      2'd0:    lane0_aligned = lane0_data;
      2'd1:    lane0_aligned = lane0_delay[1];
      2'd2:    lane0_aligned = lane0_delay[2];
      default: lane0_aligned = lane0_delay[3];
    endcase
    case (lane1_offset)
      2'd0:    lane1_aligned = lane1_data;
      2'd1:    lane1_aligned = lane1_delay[1];
      2'd2:    lane1_aligned = lane1_delay[2];
      default: lane1_aligned = lane1_delay[3];
    endcase
  end

  // WRITE REGISTER
  // The strobe marks a pop cycle, so the popped words are at the lane outputs one cycle later.
  logic       load;
  logic [8:0] word_count;
  logic       write_last;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      load        <= 1'b0;
      write_valid <= 1'b0;
      write_last  <= 1'b0;
      finished    <= 1'b0;
      word_count  <= '0;
    end else begin
      load        <= strobe;
      write_valid <= load;
      write_last  <= load & (word_count == 9'd511);
      if (load) begin
        word_count <= word_count + 9'd1;
      end
      if (write_last) begin
        finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      write_word <= word_count;
      write_data <= {16'b0, lane1_aligned, lane0_aligned};
    end
  end

endmodule
