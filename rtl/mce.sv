// Calibration engine top: decoder, feedback capture, RLS solver, selector and registers.
module mce #(
  parameter int LANES = 6
) (
  // CORE CLOCK AND RESET
  input  logic         clk_core,
  input  logic         rst_core_n,

  // CODE INPUT
  input  logic [111:0] code_data,
  input  logic         code_valid,

  // CELL DRIVE
  output logic [631:0] drive_data,

  // FEEDBACK LANE 0
  input  logic         fbrx_clk0,
  input  logic [23:0]  fbrx0_data,
  input  logic         fbrx0_valid,

  // FEEDBACK LANE 1
  input  logic         fbrx_clk1,
  input  logic [23:0]  fbrx1_data,
  input  logic         fbrx1_valid,

  // AHB-LITE
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic fabric_rst_n;

  mce_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  mce_reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_n)
  );

  // FABRIC TO CORE HANDSHAKE
  logic        req_toggle;
  logic [1:0]  req_kind;
  logic [14:0] req_addr;
  logic [63:0] req_wdata;
  logic [2:0]  req_ctrl;
  logic [23:0] req_gain;
  logic [31:0] req_offset;
  logic [3:0]  req_forget;
  logic [30:0] req_delta;
  logic [19:0] req_align;
  logic        req_align_written;
  logic [5:0]  req_command;
  logic        ack_toggle;
  logic [63:0] ack_rdata;
  logic        ack_error;

  mce_ahb_regs #(
    .LANES (LANES)
  ) u_regs (
    .hclk              (hclk),
    .rst_n             (fabric_rst_n),
    .scan_en           (scan_en),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .core_in_reset     (~core_rst_n),
    .req_toggle        (req_toggle),
    .req_kind          (req_kind),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_ctrl          (req_ctrl),
    .req_gain          (req_gain),
    .req_offset        (req_offset),
    .req_forget        (req_forget),
    .req_delta         (req_delta),
    .req_align         (req_align),
    .req_align_written (req_align_written),
    .req_command       (req_command),
    .ack_toggle        (ack_toggle),
    .ack_rdata         (ack_rdata),
    .ack_error         (ack_error)
  );

  // CORE CONTROL
  logic         lane0_enable;
  logic         lane1_enable;
  logic         pause;
  logic [23:0]  gain;
  logic [31:0]  offset;
  logic [3:0]   forget_m;
  logic [30:0]  delta;
  logic [5:0]   align_delay;
  logic [3:0]   align_position;
  logic [1:0]   lane0_offset;
  logic [1:0]   lane1_offset;
  logic         align_written;
  logic         capture_start;
  logic         capture_discard;
  logic         clear_errors;
  logic         solve_start;
  logic         swap;
  logic         muted_ahead;

  logic         table_write;
  logic [6:0]   table_cell;
  logic [7:0]   table_data;
  logic [6:0]   table_read_cell;
  logic [7:0]   table_read_shadow;
  logic [7:0]   table_read_active;

  logic         cadence_running;
  logic         lane0_ready;
  logic         lane1_ready;
  logic         align_valid;
  logic         capture_busy;
  logic         capture_done;
  logic         capture_fit;
  logic         err_overflow;
  logic         err_underflow;
  logic         err_valid_drop;
  logic [5:0]   level_min;
  logic [5:0]   level_max;

  logic         host_capture_read;
  logic         host_capture_write;
  logic         host_capture_sample;
  logic [8:0]   host_capture_word;
  logic [63:0]  host_capture_wdata;
  logic [63:0]  host_capture_rdata;

  logic         solve_busy;
  logic         solve_done;
  logic [11:0]  solve_updates;
  logic [31:0]  solve_cycles;
  logic [70:0]  observed;

  logic         host_wmem_ce;
  logic         host_wmem_we;
  logic [6:0]   host_wmem_addr;
  logic [63:0]  host_wmem_wdata;
  logic [63:0]  wmem_rdata;

  logic         select_busy;
  logic         select_done;
  logic         select_wmem_ce;
  logic         select_wmem_we;
  logic [6:0]   select_wmem_addr;
  logic [63:0]  select_wmem_wdata;
  logic         select_table_write;
  logic [6:0]   select_table_cell;
  logic [7:0]   select_table_data;

  mce_core_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .fabric_in_reset     (~fabric_rst_n),
    .req_toggle          (req_toggle),
    .req_kind            (req_kind),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .req_ctrl            (req_ctrl),
    .req_gain            (req_gain),
    .req_offset          (req_offset),
    .req_forget          (req_forget),
    .req_delta           (req_delta),
    .req_align           (req_align),
    .req_align_written   (req_align_written),
    .req_command         (req_command),
    .ack_toggle          (ack_toggle),
    .ack_rdata           (ack_rdata),
    .ack_error           (ack_error),
    .lane0_enable        (lane0_enable),
    .lane1_enable        (lane1_enable),
    .pause               (pause),
    .gain                (gain),
    .offset              (offset),
    .forget_m            (forget_m),
    .delta               (delta),
    .align_delay         (align_delay),
    .align_position      (align_position),
    .lane0_offset        (lane0_offset),
    .lane1_offset        (lane1_offset),
    .align_written       (align_written),
    .capture_start       (capture_start),
    .capture_discard     (capture_discard),
    .clear_errors        (clear_errors),
    .solve_start         (solve_start),
    .swap                (swap),
    .muted_ahead         (muted_ahead),
    .table_write         (table_write),
    .table_cell          (table_cell),
    .table_data          (table_data),
    .table_read_cell     (table_read_cell),
    .table_read_shadow   (table_read_shadow),
    .table_read_active   (table_read_active),
    .select_table_write  (select_table_write),
    .select_table_cell   (select_table_cell),
    .select_table_data   (select_table_data),
    .cadence_running     (cadence_running),
    .lane0_ready         (lane0_ready),
    .lane1_ready         (lane1_ready),
    .align_valid         (align_valid),
    .capture_busy        (capture_busy),
    .capture_done        (capture_done),
    .capture_fit         (capture_fit),
    .err_overflow        (err_overflow),
    .err_underflow       (err_underflow),
    .err_valid_drop      (err_valid_drop),
    .level_min           (level_min),
    .level_max           (level_max),
    .host_capture_read   (host_capture_read),
    .host_capture_write  (host_capture_write),
    .host_capture_sample (host_capture_sample),
    .host_capture_word   (host_capture_word),
    .host_capture_wdata  (host_capture_wdata),
    .host_capture_rdata  (host_capture_rdata),
    .solve_busy          (solve_busy),
    .solve_done          (solve_done),
    .solve_updates       (solve_updates),
    .solve_cycles        (solve_cycles),
    .select_busy         (select_busy),
    .select_done         (select_done),
    .host_wmem_ce        (host_wmem_ce),
    .host_wmem_we        (host_wmem_we),
    .host_wmem_addr      (host_wmem_addr),
    .host_wmem_wdata     (host_wmem_wdata),
    .wmem_rdata          (wmem_rdata)
  );

  // DECODER AND REMAP TABLE
  logic [111:0] tap_code;
  logic         tap_valid;
  logic [5:0]   redecode_level;
  logic [70:0]  redecode_x;

  mce_decoder u_decoder (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .code_data      (code_data),
    .code_valid     (code_valid),
    .drive_data     (drive_data),
    .tap_code       (tap_code),
    .tap_valid      (tap_valid),
    .table_write    (table_write),
    .table_cell     (table_cell),
    .table_data     (table_data),
    .swap           (swap),
    .muted_ahead    (muted_ahead),
    .read_cell      (table_read_cell),
    .read_shadow    (table_read_shadow),
    .read_active    (table_read_active),
    .redecode_level (redecode_level),
    .redecode_x     (redecode_x)
  );

  // FEEDBACK LANES
  logic        pop;
  logic [24:0] lane0_word;
  logic [24:0] lane1_word;
  logic        lane0_empty;
  logic        lane1_empty;
  logic        lane0_overflow;
  logic        lane1_overflow;

  mce_lane_front u_lane0 (
    .lane_clk   (fbrx_clk0),
    .lane_rst_n (rst_core_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .lane_data  (fbrx0_data),
    .lane_valid (fbrx0_valid),
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .enable     (lane0_enable),
    .pop        (pop),
    .pop_word   (lane0_word),
    .ready      (lane0_ready),
    .empty      (lane0_empty),
    .overflow   (lane0_overflow)
  );

  mce_lane_front u_lane1 (
    .lane_clk   (fbrx_clk1),
    .lane_rst_n (rst_core_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .lane_data  (fbrx1_data),
    .lane_valid (fbrx1_valid),
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .enable     (lane1_enable),
    .pop        (pop),
    .pop_word   (lane1_word),
    .ready      (lane1_ready),
    .empty      (lane1_empty),
    .overflow   (lane1_overflow)
  );

  // CAPTURE
  logic        pair_read;
  logic [8:0]  pair_word;
  logic [63:0] pair_code_word;
  logic [63:0] pair_sample_word;

  mce_capture u_capture (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .pop              (pop),
    .lane0_word       (lane0_word),
    .lane1_word       (lane1_word),
    .lane0_ready      (lane0_ready),
    .lane1_ready      (lane1_ready),
    .lane0_empty      (lane0_empty),
    .lane1_empty      (lane1_empty),
    .lane0_overflow   (lane0_overflow),
    .lane1_overflow   (lane1_overflow),
    .lane0_enable     (lane0_enable),
    .lane1_enable     (lane1_enable),
    .tap_code         (tap_code),
    .tap_valid        (tap_valid),
    .align_delay      (align_delay),
    .align_position   (align_position),
    .lane0_offset     (lane0_offset),
    .lane1_offset     (lane1_offset),
    .align_written    (align_written),
    .start            (capture_start),
    .discard          (capture_discard),
    .solve_start      (solve_start),
    .clear_errors     (clear_errors),
    .cadence_running  (cadence_running),
    .align_valid      (align_valid),
    .busy             (capture_busy),
    .done             (capture_done),
    .fit              (capture_fit),
    .err_overflow     (err_overflow),
    .err_underflow    (err_underflow),
    .err_valid_drop   (err_valid_drop),
    .level_min        (level_min),
    .level_max        (level_max),
    .pair_read        (pair_read),
    .pair_word        (pair_word),
    .pair_code_word   (pair_code_word),
    .pair_sample_word (pair_sample_word),
    .host_read        (host_capture_read),
    .host_write       (host_capture_write),
    .host_sample      (host_capture_sample),
    .host_word        (host_capture_word),
    .host_wdata       (host_capture_wdata),
    .host_rdata       (host_capture_rdata)
  );

  // SOLVER
  mce_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .start             (solve_start),
    .pause             (pause),
    .gain              (gain),
    .offset            (offset),
    .forget_m          (forget_m),
    .delta             (delta),
    .level_min         (level_min),
    .level_max         (level_max),
    .busy              (solve_busy),
    .done              (solve_done),
    .updates           (solve_updates),
    .cycles            (solve_cycles),
    .observed          (observed),
    .pair_read         (pair_read),
    .pair_word         (pair_word),
    .pair_code_word    (pair_code_word),
    .pair_sample_word  (pair_sample_word),
    .redecode_level    (redecode_level),
    .redecode_x        (redecode_x),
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

  // SELECTOR
  mce_selector u_selector (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (solve_done),
    .pause       (pause),
    .observed    (observed),
    .busy        (select_busy),
    .done        (select_done),
    .wmem_ce     (select_wmem_ce),
    .wmem_we     (select_wmem_we),
    .wmem_addr   (select_wmem_addr),
    .wmem_wdata  (select_wmem_wdata),
    .wmem_rdata  (wmem_rdata),
    .table_write (select_table_write),
    .table_cell  (select_table_cell),
    .table_data  (select_table_data)
  );

  // SCAN OUTPUTS
  // Chains are stitched in the layout; until then the outputs are held low.
  assign scan_out = '0;

endmodule
