// Feedback capture: pop cadence, lane alignment, capture sequencing and the capture buffer.
module mce_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // LANE FIFOS
  output logic         pop,
  input  logic [24:0]  lane0_word,
  input  logic [24:0]  lane1_word,
  input  logic         lane0_ready,
  input  logic         lane1_ready,
  input  logic         lane0_empty,
  input  logic         lane1_empty,
  input  logic         lane0_overflow,
  input  logic         lane1_overflow,
  input  logic         lane0_enable,
  input  logic         lane1_enable,

  // DECODER TAP
  input  logic [111:0] tap_code,
  input  logic         tap_valid,

  // SETTINGS AND COMMANDS
  input  logic [5:0]   align_delay,
  input  logic [3:0]   align_position,
  input  logic [1:0]   lane0_offset,
  input  logic [1:0]   lane1_offset,
  input  logic         align_written,
  input  logic         start,
  input  logic         discard,
  input  logic         solve_start,
  input  logic         clear_errors,

  // STATUS
  output logic         cadence_running,
  output logic         align_valid,
  output logic         busy,
  output logic         done,
  output logic         fit,
  output logic         err_overflow,
  output logic         err_underflow,
  output logic         err_valid_drop,
  output logic [5:0]   level_min,
  output logic [5:0]   level_max,

  // PAIR READ
  input  logic         pair_read,
  input  logic [8:0]   pair_word,
  output logic [63:0]  pair_code_word,
  output logic [63:0]  pair_sample_word,

  // HOST PORT
  input  logic         host_read,
  input  logic         host_write,
  input  logic         host_sample,
  input  logic [8:0]   host_word,
  input  logic [63:0]  host_wdata,
  output logic [63:0]  host_rdata
);

  // POP CADENCE
  logic lanes_enabled;
  logic popped;
  logic blocked;
  logic underflow_now;
  logic overflow_now;
  logic valid_drop_now;
  logic error_now;
  logic cadence_start;
  logic cadence_stop;
  logic running_next;

  assign lanes_enabled  = lane0_enable & lane1_enable;
  assign underflow_now  = cadence_running & lanes_enabled & pop & (lane0_empty | lane1_empty);
  assign overflow_now   = cadence_running & lanes_enabled & (lane0_overflow | lane1_overflow);
  assign valid_drop_now = cadence_running & lanes_enabled & popped & ~(lane0_word[24] & lane1_word[24]);
  assign error_now      = underflow_now | overflow_now | valid_drop_now;
  assign cadence_start  = ~cadence_running & ~blocked & lanes_enabled & lane0_ready & lane1_ready;
  assign cadence_stop   = cadence_running & (~lanes_enabled | error_now);
  assign running_next   = cadence_start | (cadence_running & ~cadence_stop);

  // After an error the cadence stays stopped until a lane is disabled, which also flushes both FIFOs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cadence_running <= 1'b0;
      pop             <= 1'b0;
      popped          <= 1'b0;
      blocked         <= 1'b0;
    end else begin
      cadence_running <= running_next;
      pop             <= cadence_start | (running_next & ~pop);
      popped          <= pop;
      blocked         <= lanes_enabled & (blocked | error_now);
    end
  end

  // ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_overflow   <= 1'b0;
      err_underflow  <= 1'b0;
      err_valid_drop <= 1'b0;
    end else begin
      err_overflow   <= overflow_now | (err_overflow & ~clear_errors);
      err_underflow  <= underflow_now | (err_underflow & ~clear_errors);
      err_valid_drop <= valid_drop_now | (err_valid_drop & ~clear_errors);
    end
  end

  // ALIGNMENT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= running_next & (align_valid | (align_written & cadence_running));
    end
  end

  // CAPTURE STATE
  logic codes_finished;
  logic samples_finished;
  logic complete;
  logic align_held;

  assign complete = busy & codes_finished & samples_finished & ~discard;

  // A capture also ends, without done, when the cadence stops or was not running at its start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      fit        <= 1'b0;
      align_held <= 1'b0;
    end else begin
      busy       <= start | (busy & ~complete & ~discard & running_next);
      done       <= ~start & ~discard & (done | complete);
      fit        <= ~start & ~discard & ~solve_start & (fit | (complete & align_held & align_valid));
      align_held <= start ? align_valid : (align_held & align_valid);
    end
  end

  // CLOCK GATE
  logic read_pending;
  logic level_pending;
  logic capture_enable;
  logic capture_clk;

  // The level range takes the last stored word a cycle after busy has fallen.
  assign capture_enable = lane0_enable | lane1_enable | busy | start | pair_read | host_read | host_write
                        | read_pending | level_pending | ~rst_n;

  mce_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // SETTINGS COPY
  logic [5:0] delay_copy;
  logic [3:0] position_copy;
  logic [1:0] lane0_offset_copy;
  logic [1:0] lane1_offset_copy;

  always_ff @(posedge capture_clk) begin
    if (start) begin
      delay_copy        <= align_delay;
      position_copy     <= align_position;
      lane0_offset_copy <= lane0_offset;
      lane1_offset_copy <= lane1_offset;
    end
  end

  // POP PERIOD COUNT
  // Period 0 is the first pop cycle after the start. Codes take periods 0 to 511, samples D to D + 511.
  logic [9:0] period;
  logic       counting;
  logic       code_strobe;
  logic       sample_strobe;

  assign counting      = busy & pop & (period < {4'b1000, delay_copy});
  assign code_strobe   = counting & ~period[9];
  assign sample_strobe = counting & (period >= {4'b0000, delay_copy});

  always_ff @(posedge capture_clk) begin
    if (!rst_n || start) begin
      period <= '0;
    end else if (counting) begin
      period <= period + 10'd1;
    end
  end

  // CODE AND SAMPLE SIDES
  logic        code_write;
  logic [8:0]  code_word;
  logic [63:0] code_data;
  logic        sample_write;
  logic [8:0]  sample_word;
  logic [63:0] sample_data;

  mce_capture_codes u_codes (
    .clk           (capture_clk),
    .rst_n         (rst_n),
    .start         (start),
    .capturing     (busy),
    .position      (position_copy),
    .strobe        (code_strobe),
    .tap_code      (tap_code),
    .tap_valid     (tap_valid),
    .write_valid   (code_write),
    .write_word    (code_word),
    .write_data    (code_data),
    .level_min     (level_min),
    .level_max     (level_max),
    .level_pending (level_pending),
    .finished      (codes_finished)
  );

  mce_capture_samples u_samples (
    .clk          (capture_clk),
    .rst_n        (rst_n),
    .start        (start),
    .lane0_offset (lane0_offset_copy),
    .lane1_offset (lane1_offset_copy),
    .strobe       (sample_strobe),
    .popped       (popped),
    .lane0_data   (lane0_word[23:0]),
    .lane1_data   (lane1_word[23:0]),
    .write_valid  (sample_write),
    .write_word   (sample_word),
    .write_data   (sample_data),
    .finished     (samples_finished)
  );

  // BUFFER
  mce_capture_buffer u_buffer (
    .clk              (capture_clk),
    .rst_n            (rst_n),
    .capturing        (busy),
    .code_write       (code_write),
    .code_word        (code_word),
    .code_data        (code_data),
    .sample_write     (sample_write),
    .sample_word      (sample_word),
    .sample_data      (sample_data),
    .pair_read        (pair_read),
    .pair_word        (pair_word),
    .pair_code_word   (pair_code_word),
    .pair_sample_word (pair_sample_word),
    .host_read        (host_read),
    .host_write       (host_write),
    .host_sample      (host_sample),
    .host_word        (host_word),
    .host_wdata       (host_wdata),
    .host_rdata       (host_rdata),
    .read_pending     (read_pending)
  );

endmodule
