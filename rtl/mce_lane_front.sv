// Feedback lane front end: capture flops, write control and the FIFO into the core clock.
module mce_lane_front (
  // LANE SIDE
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [23:0] lane_data,
  input  logic        lane_valid,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        pop,
  output logic [24:0] pop_word,
  output logic        ready,
  output logic        empty,
  output logic        overflow
);

  // CAPTURE FLOPS
  logic [24:0] capture_word;

  always_ff @(posedge lane_clk) begin
    capture_word <= {lane_valid, lane_data};
  end

  // LANE RESET AND ENABLE
  logic lane_reset_n;
  logic lane_enable;

  mce_reset_sync u_lane_reset (
    .clk       (lane_clk),
    .rst_in_n  (lane_rst_n),
    .test_mode (test_mode),
    .rst_out_n (lane_reset_n)
  );

  mce_sync u_enable_sync (
    .clk   (lane_clk),
    .rst_n (lane_reset_n),
    .d     (enable),
    .q     (lane_enable)
  );

  // WRITE CONTROL
  // Armed once a low valid is captured while enabled, so the first write is the first rising valid.
  logic armed;
  logic started;
  logic lane_overflow;
  logic write;
  logic full;

  assign write = lane_enable & (started | (armed & capture_word[24]));

  always_ff @(posedge lane_clk or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      armed         <= 1'b0;
      started       <= 1'b0;
      lane_overflow <= 1'b0;
    end else begin
      armed         <= lane_enable & (armed | ~capture_word[24]);
      started       <= write;
      lane_overflow <= lane_enable & (lane_overflow | (write & full));
    end
  end

  // FIFO
  mce_lane_fifo u_fifo (
    .write_clk   (lane_clk),
    .write_rst_n (lane_reset_n),
    .write       (write),
    .write_data  (capture_word),
    .full        (full),
    .read_clk    (clk),
    .read_rst_n  (rst_n),
    .test_enable (scan_en),
    .flush       (~enable),
    .pop         (pop),
    .pop_word    (pop_word),
    .ready       (ready),
    .empty       (empty)
  );

  // OVERFLOW TO THE CORE
  mce_sync u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lane_overflow),
    .q     (overflow)
  );

endmodule
